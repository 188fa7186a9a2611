# The first placed cell of the top moved into the fuse square, 200 um from the die's corner
0,/+ PLACED ( [0-9]* [0-9]* )/s//+ PLACED ( 200160 200340 )/
