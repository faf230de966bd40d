# headless: the gui's display controls are not available, so the stock view is drawn
read_db $::env(PPP_PICTURE_DB)
save_image -resolution $::env(PPP_PICTURE_RESOLUTION) $::env(PPP_PICTURE)
