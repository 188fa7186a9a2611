# The first scan flop of a netlist with its clock tied low, so that no clock reaches it
/^ *sg13g2_sdfrbp/ && !done { in_flop = 1 }
in_flop && /\.CLK\(/ {
    sub(/\.CLK\([^)]*\)/, ".CLK(1'b0)")
    in_flop = 0
    done = 1
}
{ print }
END { if (!done) exit 1 }
