# Clock targets of release 1.2 by corner, in ps, for report_clocks.tcl

# Mean insertion delay at the clk registers of release 1.1 (integration notes,
# Clocks: sign-off's figures of the 1.1 layout). The new layout keeps the
# port budgets of 1.1 only while its mean stays within the tolerance.
set insertion_reference {SS 327.9 TT 236.2 FF 184.0}
set insertion_tolerance 10

# Macro clock offset: the arrival at an SRAM or register file clock pin minus
# the mean at the clk registers. The mean offset over those pins must lie
# within the tolerance of the target, and every pin within the band of it.
# The taps aim at 25 ps or more at FF, at most two nets up the branch
# (flow/rel12/config.mk), which put the pins 20 to 39 ps early at FF and
# 56 to 82 ps early at SS on the 1.2 layout of commit 56483e5. The targets
# are that layout's means; a tolerance of about a quarter of the offset and
# a band of half of it catch a tap that moved a level or a tree that shifted
# under the macros.
set offset_placeholders 0
set offset_targets {
  SS {target -67.0 tolerance 15.0 band 30.0}
  TT {target -45.0 tolerance 10.0 band 20.0}
  FF {target -32.0 tolerance 8.0 band 16.0}
}
