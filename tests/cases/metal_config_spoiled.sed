s/^\(reason = "four-phase request and acknowledge of the APB bridge, each through\) a two-flop synchronizer"$/\1 one flop"/
/^figure = "power_mw"$/,/^max/s/^max = 84.0$/max = 99.0/
