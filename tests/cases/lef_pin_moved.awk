# An abstract LEF with the first shape of its first signal pin moved north by one track (0.42 um)

$1 == "PIN" { signal = 0 }
$1 == "USE" && $2 == "SIGNAL" { signal = 1 }
signal && !moved && $1 == "RECT" {
    $3 = sprintf("%.3f", $3 + 0.42)
    $5 = sprintf("%.3f", $5 + 0.42)
    $0 = "        " $0
    moved = 1
}
{ print }
END { if (!moved) { print "lef_pin_moved: no signal pin shape found" > "/dev/stderr"; exit 1 } }
