# Placed DEF for the layout picture
read_db $::env(PICTURE_DATABASE)
write_def $::env(PICTURE_DEF)
