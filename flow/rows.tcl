# rows shorter than a few cells beside a macro only strand cells
cut_rows -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO) -row_min_width $::env(ROW_MIN_WIDTH)
