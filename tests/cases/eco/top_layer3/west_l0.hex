003c05
0144c2
02a35e
03dfe3
0454ce
051015
06412e
07d8eb
