s/\.pad(ho_valid)/.pad(ho_valid_swap)/
s/\.pad(ho_start)/.pad(ho_valid)/
s/\.pad(ho_valid_swap)/.pad(ho_start)/
