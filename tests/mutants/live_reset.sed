/^      symbol_live <= 1'b0;$/d
