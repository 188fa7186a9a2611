# The first scan flop of a netlist with its scan enable tied low, so that it breaks its chain
/^ *sg13g2_sdfrbp/ && !done { in_flop = 1 }
in_flop && /\.SCE\(/ {
    sub(/\.SCE\([^)]*\)/, ".SCE(1'b0)")
    in_flop = 0
    done = 1
}
{ print }
END { if (!done) exit 1 }
