=======================
Protocol model notes
=======================

A channel of Esinor-DSA keeps per-pixel order while it reorders accesses for open rows,
caches tile states that the metadata lines hold in memory, and talks to a fabric that
reorders reads against writes and across IDs. Those rules are model-checked in Murphi,
with two models in ``model/murphi``:

- the message model (``esinor_messages.m``) looks at one channel as a set of agents that
  exchange messages: requests, metadata fills and write-backs, and the AXI bursts with
  their completions,
- the pipeline model (``esinor_pipeline.m``) looks at the channel cycle by cycle, with the
  stages, tables, stalls and bypasses that the design specification states.

``make model`` generates each verifier with rumur, compiles it with ``cc -O2 -mcx16`` and
runs it on four threads. A run passes when the verifier exits 0 and prints "No error
found" within 300 seconds. It is not part of CI.

How the models check
====================

Both models carry their own in-order reference. When a request arrives, the model works
out what it must see under per-pixel order: the tile state that every older request leaves
behind, and for a read the value of the last older write (or the clear value). Each write
stores a value of its own (its request number), so a lost or reordered write shows up as a
wrong value rather than hiding behind equal data.

=====================  =====================================================================================
Property               How it is checked
=====================  =====================================================================================
Ownership              A line is held by one way at most, is never cached and being filled at once, and is
                       neither cached nor fetched while its write-back waits for its B. In the pipeline
                       model, every overlay word belongs to the line that is in the macro.
Data                   Every resolve sees the tile state of the in-order reference. Every read (R or clear
                       answer) returns the reference value. When nothing is in flight, the tile states
                       (cache first, then memory) and the memory data agree with the reference.
Order                  Same-ID bursts complete in issue order, all others in any order. An R, B or fill that
                       the channel does not expect in its current state is an error.
Deadlock               From every reachable state, a state in which every request has completed can still
                       be reached (a rumur liveness property), and no state is stuck.
=====================  =====================================================================================

Undefined fields are undefined in the models' states (idle entries, free table rows, empty
pipeline stages), and a read of one is an error, so a rule that uses stale contents fails.

Message model
=============

The channel holds a window of entries in insert order, a metadata cache with tags and a
dirty bit per way, a miss table of fills and write-backs, and in-flight counters of reads
and writes per hash bucket. The fabric holds the issued bursts. A burst completes, and the
memory performs it, in any order except behind an older burst with the same ID. Quad writes
and expansions share AWID 0 and write-backs use AWID 1, while every quad read and every
fill has an ID of its own. The picker may grant any entry that the rules allow, because its
preferences change no outcome. Any way without a pending fill may be the victim, so every
replacement policy is covered. A flush can start at any time after the requests arrive.

Tiles 0 and 1 share metadata line 0, and every other tile has a line of its own. Tiles 0
and 2 share an in-flight bucket, as do tiles 1 and 3, so false matches occur. A request
covers a whole quad, and only tile 0 is used in two quads. Tile 0 starts in any of the
three states, tiles 1 and 2 expanded or clear.

===============================  ==========  =====  =====  =====  ======  ============  ==========
Size                             Requests    Tiles  Lines  Ways   Misses  States        Time
===============================  ==========  =====  =====  =====  ======  ============  ==========
``messages_two_ways``            2           4      3      2      2       1,051,728     16 s
``messages_one_way``             3           3      2      1      2       7,110,216     131 s
===============================  ==========  =====  =====  =====  ======  ============  ==========

The figures come from one ``make model`` run (rumur 2025.02.02, four threads, with other
jobs on the machine), which also gives the pipeline figures below. The
two-way size is the file's own, and the recipe derives the one-way size from it by
changing four constants. At two ways, three requests did not finish even with only two
lines (that run was stopped after 400 s), so the two sizes split the cases between them:
ownership across two ways at two requests, and eviction with refetch at three.

Every request arrives before the channel acts. This loses no ordering, because a younger
entry may be held back for as long as any schedule needs. A burst is performed when its
response returns. The channel sees a burst only through its response and holds every
conflicting access until then, so an earlier perform would show nothing new.

Pipeline model
==============

One firing of the rule ``cycle`` is one clock edge. Its parameters are what the
environment does in that cycle (a request arrives or not, one AXI burst completes or not),
which eligible entry the picker grants (it must grant one when any is eligible), and
whether an idle macro cycle drains an overlay word. The stages follow the specification:

#. Input register and tag compare. A new lookup and the head of the wait queue are
   compared in the same cycle. A lookup goes to the wait queue when the queue is not
   empty, when the head replays in that cycle, on a miss or a victim line, when the macro
   is taken by miss-table work or an urgent drain, or when the overlay has fewer free
   entries than the room (two).
#. Macro read of the lookup's word.
#. Resolve, with the overlay searched in the same cycle, so the lookup right behind an
   entry that changed the word sees the change. The new word is written into the overlay.
#. Pick of one resolved entry, under the dependency rule and the in-flight counts.

The macro has one port. It serves, in this order, a lookup read, the install of a fill,
the victim's overlay words, the victim's write-back read, and then an overlay drain. A
drain never frees an entry that the resolve rewrites in the same cycle.

The model has one set and one way, so every miss evicts. Tiles 0 and 1 share word 0 of
line 0, tile 3 has word 1 of line 0, and tile 2 sits in line 1 at the same word and bit
position as tile 0, so a word drained into the wrong line shows as a wrong state. All
tiles share one in-flight bucket. The overlay has three entries and a room of two, the
miss table two entries.

==============  ========  =====  ========  ========  =====  ======  =========  ======
Size            Requests  Tiles  Lines     Words     Ways   Misses  States     Time
==============  ========  =====  ========  ========  =====  ======  =========  ======
``pipeline``    3         4      2         2         1      2       995,139    124 s
==============  ========  =====  ========  ========  =====  ======  =========  ======

The figures come from the same ``make model`` run. The liveness property takes most of the
time: an earlier run of the same model without it explored the same states in 64 s.

Rules the models settled
========================

Where the design specification left a choice open, the models fixed it as below, and each
choice is needed: removing it gives a counterexample (see the seeded faults).

- Lookups of one line resolve in insert order. A lookup waits in the queue while any older
  lookup of its set waits, and only the head of the queue replays.
- A miss to a line with a pending fill merges onto it, and a fill is issued only after
  the B of every write-back of the same line.
- The victim is chosen only when no lookup of the victim's line is between tag compare and
  resolve. Such a lookup can still change a tile of a line that was chosen clean, and the
  change then has no write-back (or, with a write-back entry taken late, no room in the
  miss table). The first version of the pipeline model chose the victim without this
  condition and failed with "miss table full" in 13 cycles.
- The victim's overlay words drain into the macro before its write-back read, and no
  state change is accepted for the victim after that read. The fill is installed only
  after the write-back read.
- A drain never frees an overlay entry that the resolve writes in the same cycle.
- The overlay room counts both lookups that can be past the tag compare. With a room of
  one, a lookup is let through while the resolve ahead of it takes the last free entry.
- Quad writes and expansions use one AWID, because writes to one tile do not wait for
  each other in the in-flight table.

Seeded faults
=============

``make model-faults`` seeds one fault at a time into a copy of a model and requires that
the verifier fail with the expected check. Every fault below was caught in the run of
``make model-faults`` that goes with this document. Each counterexample is a scenario for
the ``+test=misses``, ``+test=hazards`` or ``+test=tiles`` run of the testbench, as listed.

=============================================  ========  ========================================================  ==============
Fault                                          Model     Check that failed, and cycles or steps to it               Bench run
=============================================  ========  ========================================================  ==============
fill issued before the write-back's B          messages  line written back is fetched, 12 steps (one way)           misses
read passes an outstanding write               messages  read out of per-pixel order, 10 steps                      hazards
write passes an outstanding read               messages  read out of per-pixel order, 11 steps                      hazards
lookups of one line resolve out of order       messages  resolve sees a wrong tile state, 6 steps                   tiles
writes with more than one AWID                 messages  memory disagrees when idle, 11 steps                       hazards
second fill of a line that is being filled     messages  line cached and being filled, 6 steps                      misses
no dependency on an older conflicting entry    messages  read out of per-pixel order, 9 steps                       hazards
dirty victim dropped without write-back        messages  memory disagrees when idle, 10 steps                       misses
resolve without the overlay                    pipeline  resolve sees a wrong tile state, 7 cycles                  tiles
drain frees a word rewritten in that cycle     pipeline  memory disagrees when idle, 8 cycles                       tiles
victim read before its overlay words drain     pipeline  fill installed over pending overlay words, 9 cycles        misses
fill issued before the write-back's B          pipeline  line written back is fetched, 12 cycles                    misses
victim chosen with a lookup of it in flight    pipeline  miss table full, 13 cycles                                 misses
new lookup passes the wait queue               pipeline  resolve sees a wrong tile state, 7 cycles                  tiles
overlay room of one                            pipeline  overlay full at resolve, 7 cycles                          tiles
fill installed before the write-back read      pipeline  memory disagrees when idle, 12 cycles                      misses
read passes an outstanding write               pipeline  read out of per-pixel order, 9 cycles                      hazards
=============================================  ========  ========================================================  ==============

What the models leave out
=========================

- Timing beyond the order of events. The message model has no cycles at all, and the
  pipeline model has one cycle per stage and a fabric that may answer in the same cycle.
  Rates, the 12-cycle latency and the W queue are the testbench's.
- Pixel masks and byte lanes. A request covers a whole quad, and the pixel data and the
  burst formats are checked by the reference model and the testbench.
- More than one set, the full line of eight words, and the eight-entry overlay. The
  pipeline model has two words and a three-entry overlay, so an overlay that fills up
  through many pending words is not reached, and the room rule is shown to be needed only
  at a size of one entry.
- The age limit and the starvation hold of the in-flight table. With a bounded number of
  requests, traffic always ends and the counts drain, so a starving entry cannot be shown.
  The ``+test=hazards`` run covers it.
- The open-row preference, the clear-answer queue and the credit counts. The picker may
  grant any eligible entry, which covers every preference.
- The flush in the pipeline model (the message model has it), errors in responses, and
  the compressed state in tiles other than tile 0.
- The depth and stencil planes. They use separate metadata lines and tiles, which the
  models treat like any two lines.
