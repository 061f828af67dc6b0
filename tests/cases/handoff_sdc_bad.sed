s/\[get_ports rmii_ref_clk\]/[get_ports rmii_refclk]/
