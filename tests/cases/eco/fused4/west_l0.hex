00c28e
0155cf
02ea9f
03e510
045831
05f3fe
06a873
07ed16
08fe20
092389
0a53a0
0bf6b1
0c023d
0d92ee
0e9894
0fa781
