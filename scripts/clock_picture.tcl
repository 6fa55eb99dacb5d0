# Picture of a routed database's clock nets alone, with the cells drawn faint
read_db $::env(PICTURE_DB)
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock true} $::env(PICTURE_PNG)
