# Pins of the hold plants, on the bridge clock input and SDRAM pins of bank 3
LOCATE COMP "clock" SITE "N21";
IOBUF PORT "clock" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clock" 50 MHZ;
LOCATE COMP "data" SITE "V26";
LOCATE COMP "result" SITE "U25";
LOCATE COMP "count_early[0]" SITE "U26";
LOCATE COMP "count_early[1]" SITE "T26";
LOCATE COMP "count_early[2]" SITE "P25";
LOCATE COMP "count_early[3]" SITE "P26";
LOCATE COMP "count_late[0]" SITE "T25";
LOCATE COMP "count_late[1]" SITE "R26";
LOCATE COMP "count_late[2]" SITE "T24";
LOCATE COMP "count_late[3]" SITE "U24";
IOBUF PORT "data" IO_TYPE=LVCMOS33;
IOBUF PORT "result" IO_TYPE=LVCMOS33;
IOBUF PORT "count_early[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "count_early[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "count_early[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "count_early[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "count_late[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "count_late[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "count_late[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "count_late[3]" IO_TYPE=LVCMOS33;
