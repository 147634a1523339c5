/tx_data_reg <= '0;/d
