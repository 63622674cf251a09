/^      symbol_open <= 1'b0;$/d
