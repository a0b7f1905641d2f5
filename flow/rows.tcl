# IHP needs no well taps, so the rows are only cut around the SRAMs, with a narrow halo that leaves room under their pins.
cut_rows -halo_width_x 4 -halo_width_y 4
