020e600c4f2d8dbde
029e806c507f0db00
032e604cb0bf1e3f8
122e404d9f2e9dee0
0b11d0434f2b40e27
0eb1fc8a4b3c0cb88
0e01375b5f7edf118
1e20d00be050ccdf8
013032a2418fb7f31
0ec1f1df0f9130a56
02af21ed4de124c29
1b3012e129d2f0a06
0d3593e0b577f8821
0d74b4bd97a48076a
08e7f771eea2b80fd
19f466c666a5124ff
300000000000f0001
