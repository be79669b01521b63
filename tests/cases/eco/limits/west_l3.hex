c00400
c00000
c00316
c00000
c00000
c10000
c10000
c10000
c10000
c13010
c20f00
c24500
c20d00
c25b23
c20000
c3083f
c33400
c37f68
c30001
c3727f
