# Clock targets of release 1.4 by corner, in ps, for the 1.2 clock check

# Mean insertion delay at the clk registers of release 1.2 (sign-off's
# figures of the 1.2 layout, integration notes, Clocks). The top is balanced
# to it, and 1.4 holds it to 5 ps where 1.3 had 10 (Plan, Release 1.4).
set insertion_release 1.2
set insertion_reference {SS 323.5 TT 232.2 FF 181.1}
set insertion_tolerance 5

# Macro clock offsets: 1.3's until the first 1.4 layout gives its own.
set offset_placeholders 1
set offset_targets {
  SS {target -60.5 tolerance 15.0 band 30.0}
  TT {target -37.9 tolerance 10.0 band 20.0}
  FF {target -25.2 tolerance 8.0 band 16.0}
}
