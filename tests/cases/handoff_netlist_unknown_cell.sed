s/^ sg13g2_IOPadOut16mA u_pad_tdo / sg13g2_IOPadOut12mA u_pad_tdo /
