801738
800900
806c1b
800715
810026
817f11
817f68
810000
803e00
801d31
80122f
800000
800000
800000
803014
800000
810020
81030a
81001f
81352f
816c00
810000
810014
811e00
826519
820000
820000
82000e
821033
820000
820010
820000
831800
830000
833f16
830000
833441
830000
831a25
833000
