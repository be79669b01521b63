403c05
40e2fe
40e2fe
40e2fe
40e2fe
40e2fe
40e2fe
40e2fe
4144c2
41e12e
41e12e
41e12e
41e12e
41e12e
41e12e
41e12e
42a35e
4210fa
4210fa
4210fa
4210fa
4210fa
4210fa
4210fa
43dfe3
434026
434026
434026
434026
434026
434026
434026
4454ce
44c806
44c806
44c806
44c806
44c806
44c806
44c806
451015
45df00
45df00
45df00
45df00
45df00
45df00
45df00
46412e
46eac0
46eac0
46eac0
46eac0
46eac0
46eac0
46eac0
47d8eb
472bee
472bee
472bee
472bee
472bee
472bee
472bee
