s/^      if (read_issued\[bank\]) begin$/      if (read_issued[bank] || bank == 1) begin/
