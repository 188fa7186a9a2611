# The top's parasitics with the hundredth net left out, a net with a load
/^\*D_NET/ { count++ }
count == 100 && !/^\*END/ { next }
count == 100 && /^\*END/ { count++; next }
{ print }
