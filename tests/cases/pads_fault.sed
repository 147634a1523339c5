# the hclk pad, pin 64, listed with an output cell
/^   \* - 64$/,/^   \* - / s/sg13g2_IOPadIn$/sg13g2_IOPadOut16mA/
