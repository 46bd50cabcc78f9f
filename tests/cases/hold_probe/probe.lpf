LOCATE COMP "clk_in" SITE "P3";
IOBUF PORT "clk_in" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_in" 100 MHZ;
LOCATE COMP "d" SITE "B3";
IOBUF PORT "d" IO_TYPE=LVCMOS33;
LOCATE COMP "q" SITE "C3";
IOBUF PORT "q" IO_TYPE=LVCMOS33;
