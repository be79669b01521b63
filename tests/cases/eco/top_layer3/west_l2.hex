804451
800f28
800f28
800f28
800f28
800f28
800f28
801214
815e2f
810fff
810fff
810fff
810fff
810fff
810fff
812c14
825415
822f16
822f16
822f16
822f16
822f16
822f16
820e04
83412a
832e2f
832e2f
832e2f
832e2f
832e2f
832e2f
831621
