s/^    assign read_hit = rd_valid \&\& rd_bank == 1'(bank);$/    assign read_hit = rd_valid \&\& (bank == 0 || rd_bank == 1'(bank));/
