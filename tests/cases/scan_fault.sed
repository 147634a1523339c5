s/\.pad(hi_data\[1\])/.pad(hi_data_swap)/
s/\.pad(hi_data\[2\])/.pad(hi_data[1])/
s/\.pad(hi_data_swap)/.pad(hi_data[2])/
s/\.afe_en_p0([^)]*)/.afe_en_p0(hi_data[0])/
