# Clock targets of release 1.2 by corner, in ps, for report_clocks.tcl

# Mean insertion at the clk registers of 1.1, sign-off's figures. The port
# budgets of 1.1 hold only while 1.2 stays within the tolerance.
set insertion_reference {SS 327.9 TT 236.2 FF 184.0}
set insertion_tolerance 10

# Macro clock offset, the arrival at an SRAM or register file clock pin less
# the registers' mean. The mean offset must lie within the tolerance of the
# target and every pin within the band. The targets are the means of the
# layout of commit 56483e5, and a tolerance of about a quarter of the offset
# and a band of half of it catch a tap that moved a level or a shifted tree.
set offset_placeholders 0
set offset_targets {
  SS {target -67.0 tolerance 15.0 band 30.0}
  TT {target -45.0 tolerance 10.0 band 20.0}
  FF {target -32.0 tolerance 8.0 band 16.0}
}
