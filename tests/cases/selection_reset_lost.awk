# The partition's selection registers with their clear tied off, so that they
# keep whatever state they start in
/^ *sg13g2_s?dfrbp.*u_selection\.g_line\[[0-9]\]\.line_(mode|cand)_q/ { in_flop = 1 }
in_flop && /\.RESET_B\(/ {
    sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'b1)")
    in_flop = 0
    cut++
}
{ print }
END { if (cut == 0) exit 1 }
