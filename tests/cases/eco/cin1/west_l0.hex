00afce
016312
028ad0
0360b2
04aab8
05937b
0603fb
07c6a7
08378f
09b2d8
0a2aee
0bee34
0c9887
0d51e5
0e2d63
0ff3e2
1071a4
118952
1249e6
13fedb
14d5fe
154a36
1676f2
17de30
