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
c00000
c01610
c0343e
c00704
c00000
c10000
c10918
c15857
c10021
c10000
c23404
c21619
c24014
c25300
c20030
c30032
c31700
c30000
c30052
c30906
c43500
c40035
c40000
c42d00
c41c00
c5002f
c50014
c50000
c53208
c52d00
