First sign-off run of the swizzler
==================================

This was the first run of the sign-off command on a routed level, the swizzler at its final stage,
with the groups timing, logic and layout (``--only timing,logic,layout``). The bench was left out because
it did not yet pass on the RTL, and DRC and LVS were left for a later run. The run took about 8 minutes.

Sixteen checks passed, among them slack, clocks, sdc, constrained, exceptions, equiv, rtl, crossings,
routing, grid, power and ir. The figures were:

.. code-block:: text

   figures: synth_cells=21057 die_area_um2=6113.8 cell_area_um2=4592.4 power_mw=15.224
   period_ns=0.8333 setup_slack_ns=0.018731 hold_slack_ns=0.009897 timed_endpoints=31976

Two checks failed. The structure check found 208 constant outputs:

.. code-block:: text

   fail constant_output: 208 constant outputs not listed under [[allow]] what = "constant_output":
   plane_data[0], plane_data[237], plane_data[23], plane_data[24], plane_data[25] and 203 more

All 208 follow from the plane access format. Each of the four request slots has a fixed plane bit, a
depth address is 16-byte aligned and a stencil address 4-byte aligned, and a stencil access carries
zeros in its upper 96 data bits. We listed them under ``[[allow]]`` with that reason.

The electrical check found 82 ports that meet logic with no buffer between, such as ``cfg_in_valid``
and some ``dt_req0_data`` bits. The layout has to put a buffer on every such port, so the fix belongs in
the placement stage.

=====================  ============  ==================
Check                  This run      After the fixes
=====================  ============  ==================
structure              fail (208)    not yet rerun
electrical             fail (82)     not yet rerun
slack (setup, hold)    +18.7, +9.9   not yet rerun
=====================  ============  ==================

Not run here: lock, design, bench, coverage, mutants, gatesim, drc, lvs, levels, goals, faults and record.
