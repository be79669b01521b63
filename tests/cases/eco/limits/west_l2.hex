802435
800000
80177e
800014
812521
813031
81414f
810000
