# Clock targets of release 1.2 by corner, in ps, for report_clocks.tcl

# Mean insertion delay at the clk registers of release 1.1 (integration notes,
# Clocks: sign-off's figures of the 1.1 layout). The new layout keeps the
# port budgets of 1.1 only while its mean stays within the tolerance.
set insertion_reference {SS 327.9 TT 236.2 FF 184.0}
set insertion_tolerance 10

# Macro clock offset: the arrival at an SRAM or register file clock pin minus
# the mean at the clk registers. The mean offset over those pins must lie
# within the tolerance of the target, and every pin within the band of it.
# These are placeholders until the figures of a settled 1.2 layout replace
# them. FF is centred on the range that the tree stage aims at (macro clocks
# at least SRAM_CLOCK_OFFSET_PS = 25 ps early at FF, up to about 35 ps), and
# SS and TT are FF's figures scaled by the 1.1 insertion delay over FF's
# (1.78 and 1.28).
set offset_placeholders 1
set offset_targets {
  SS {target -49.0 tolerance 13.5 band 27.0}
  TT {target -35.5 tolerance 9.5 band 19.0}
  FF {target -27.5 tolerance 7.5 band 15.0}
}
