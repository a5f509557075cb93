LOCATE COMP "clk" SITE "A2";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 100 MHZ;
LOCATE COMP "d" SITE "AB24";
IOBUF PORT "d" IO_TYPE=LVCMOS33;
LOCATE COMP "q" SITE "AB25";
IOBUF PORT "q" IO_TYPE=LVCMOS33;
