# keep-out of 10 um around every macro, by cutting the rows
cut_rows -halo_width_x 10 -halo_width_y 10
