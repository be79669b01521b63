009382
007a54
012132
014dfb
02506d
022fd0
03b46b
039ad7
04266b
046b66
056305
05e273
0699d4
06034d
077176
072f6c
