# The benches' lengths with chain 2 one flop shorter than traced
/^\+length2=/ { split($0, field, "="); $0 = field[1] "=" field[2] - 1; done = 1 }
{ print }
END { if (!done) exit 1 }
