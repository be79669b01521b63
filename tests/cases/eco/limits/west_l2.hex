803900
800000
800727
800600
810000
811900
81002e
81090a
821500
824909
823300
820000
833900
83002f
830058
830000
801d14
800000
802014
801313
80444e
802a0a
800000
800000
800000
803d14
800000
80000f
81361f
810010
810122
81181e
810513
81000c
810910
810000
810000
81003a
810000
810702
823625
820019
820000
820b00
821700
824448
823725
820f00
820013
82080f
825721
820000
83000f
830648
830012
830000
830000
83002c
830005
831700
832600
830000
830b00
830c00
