LOCATE COMP "clk" SITE "L2";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk" 100 MHZ;

LOCATE COMP "d" SITE "A3";
LOCATE COMP "q" SITE "B3";
IOBUF PORT "d" IO_TYPE=LVCMOS25;
IOBUF PORT "q" IO_TYPE=LVCMOS25;
