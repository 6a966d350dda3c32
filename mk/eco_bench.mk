# Release 1.3: tests of the fill-error change on the patched copy of the sources
#
# Both run on $(ECO_TEST_SRC), which is the copy that eco-sources makes unless it is set to
# another patched tree. The unit tests write under $(ECO_BUILD), the reset check beside the
# other 1.3 checks.

ECO_TEST_SRC ?= $(ECO_SRC)
ECO_UNIT_DIR ?= $(ECO_BUILD)/unit
ECO_CHECKS_DIR ?= $(CHECKS_DIR)/eco

# Unit tests of the metadata cache and the channel's register node
eco-unit: eco-sources
	@mkdir -p $(ECO_UNIT_DIR)
	@UNIT_BUILD=$(abspath $(ECO_UNIT_DIR)) $(ECO_TEST_SRC)/tb/unit/chanmeta_run.sh

# Four-state reset check of the top. Its 1.3 bench also reads META_CONTROL of every channel,
# because FILL_ERROR reaches no port.
ECO_RESET_X_RTL = $(addprefix $(ECO_TEST_SRC)/,$(PKG_RTL) $(COMMON_RTL) $(SWIZZLER_RTL) $(CHANNEL_RTL) $(TOP_RTL))
ECO_RESET_X_BENCH = $(addprefix $(ECO_TEST_SRC)/,$(CHECKS_MACRO_MODELS) tb/models/ICGx1_ASAP7_75t_R.sv tb/reset_x/reset_x_tb.sv)

eco-reset-x: eco-sources
	@$(MAKE) --no-print-directory -f Makefile check-reset-x CHECKS_DIR=$(ECO_CHECKS_DIR) \
	  RESET_X_RTL='$(ECO_RESET_X_RTL)' RESET_X_FILES='$(ECO_RESET_X_RTL) $(ECO_RESET_X_BENCH)'

.PHONY: eco-unit eco-reset-x
