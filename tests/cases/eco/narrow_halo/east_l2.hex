800bf2
813b1b
822f39
83352a
80ef07
811a61
822625
834aff
