00e1c7
0151d4
0277ce
03eebc
049981
05f797
066479
077a13
08322b
090dae
0ae24e
0bc6a7
0c924c
0df6db
0ec27f
0faa68
