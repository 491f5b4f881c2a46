/^      credits_out <= '0;$/d
