s/\.D(rst_n)/.D()/
