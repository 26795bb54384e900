LOCATE COMP "clk_fast" SITE "N6";
IOBUF PORT "clk_fast" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_fast" 100 MHZ;

LOCATE COMP "clk_slow" SITE "K4";
IOBUF PORT "clk_slow" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_slow" 25 MHZ;

LOCATE COMP "d" SITE "N5";
LOCATE COMP "q_fast" SITE "K5";
LOCATE COMP "q_slow" SITE "J4";
IOBUF PORT "d" IO_TYPE=LVCMOS25;
IOBUF PORT "q_fast" IO_TYPE=LVCMOS25;
IOBUF PORT "q_slow" IO_TYPE=LVCMOS25;
