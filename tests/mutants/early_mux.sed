s/^  assign rd_data = bank_delay\[1\] ? capture\[1\] : capture\[0\];$/  assign rd_data = bank_delay[0] ? capture[1] : capture[0];/
