# A DEF with one vertical segment of the first routed net moved east by one track pitch (0.48 um)

/^NETS / { nets = 1 }
nets && !moved && /^ +NEW Metal[0-9] \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)$/ {
    $4 = $4 + 480
    $0 = "      " $0
    moved = 1
}
{ print }
