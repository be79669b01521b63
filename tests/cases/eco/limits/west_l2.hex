802435
800000
80177e
800014
812521
813031
81414f
810000
80202a
802047
801e05
800018
800000
800004
803500
800003
814600
810042
81000a
810879
81000b
810000
81004c
814729
824300
820000
820f20
82000f
82787a
823e00
820000
82003c
83002a
830000
830000
83165e
830000
83792b
830000
832900
