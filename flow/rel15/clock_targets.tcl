# Clock targets of release 1.5 by corner, in ps, for the 1.2 clock check

# Mean insertion delay at the clk registers of release 1.2 (sign-off's
# figures of the 1.2 layout, integration notes, Clocks). The top is balanced
# to it, and 1.5 holds it to 5 ps, as 1.4 does.
set insertion_release 1.2
set insertion_reference {SS 323.5 TT 232.2 FF 181.1}
set insertion_tolerance 5

# Macro clock offsets of the 1.3 layout (its own clock check at commit
# fc9ac41: means -60.5, -37.9 and -25.2 ps), with 1.2's tolerance and band.
# They lie within 1.2's tolerance of 1.2's targets.
set offset_placeholders 0
set offset_targets {
  SS {target -60.5 tolerance 15.0 band 30.0}
  TT {target -37.9 tolerance 10.0 band 20.0}
  FF {target -25.2 tolerance 8.0 band 16.0}
}
