# CLOCKS
FREQUENCY PORT "OSC_48M" 48 MHz;
FREQUENCY PORT "CAM_PCLK" 48 MHz;

# BOARD
LOCATE COMP "OSC_48M" SITE "J19";
IOBUF PORT  "OSC_48M" IO_TYPE=LVCMOS18 PULLMODE=NONE;
LOCATE COMP "RESET_N" SITE "K18";
IOBUF PORT  "RESET_N" IO_TYPE=LVCMOS18 PULLMODE=UP;

# CAMERA
LOCATE COMP "CAM_PCLK" SITE "G2";
IOBUF PORT  "CAM_PCLK" IO_TYPE=LVCMOS18 PULLMODE=NONE;
LOCATE COMP "CAM_D[0]" SITE "J1";
IOBUF PORT  "CAM_D[0]" IO_TYPE=LVCMOS18 PULLMODE=NONE;
LOCATE COMP "CAM_D[1]" SITE "J3";
IOBUF PORT  "CAM_D[1]" IO_TYPE=LVCMOS18 PULLMODE=NONE;
LOCATE COMP "CAM_D[2]" SITE "J4";
IOBUF PORT  "CAM_D[2]" IO_TYPE=LVCMOS18 PULLMODE=NONE;
LOCATE COMP "CAM_D[3]" SITE "J5";
IOBUF PORT  "CAM_D[3]" IO_TYPE=LVCMOS18 PULLMODE=NONE;
LOCATE COMP "CAM_D[4]" SITE "K1";
IOBUF PORT  "CAM_D[4]" IO_TYPE=LVCMOS18 PULLMODE=NONE;
LOCATE COMP "CAM_D[5]" SITE "K2";
IOBUF PORT  "CAM_D[5]" IO_TYPE=LVCMOS18 PULLMODE=NONE;
LOCATE COMP "CAM_D[6]" SITE "K3";
IOBUF PORT  "CAM_D[6]" IO_TYPE=LVCMOS18 PULLMODE=NONE;
LOCATE COMP "CAM_D[7]" SITE "K4";
IOBUF PORT  "CAM_D[7]" IO_TYPE=LVCMOS18 PULLMODE=NONE;

# FLOW VIDEO
LOCATE COMP "FLOW_PCLK" SITE "P18";
IOBUF PORT  "FLOW_PCLK" IO_TYPE=LVCMOS18 PULLMODE=NONE;
LOCATE COMP "FLOW_D[0]" SITE "L16";
IOBUF PORT  "FLOW_D[0]" IO_TYPE=LVCMOS18 PULLMODE=NONE;
LOCATE COMP "FLOW_D[1]" SITE "L17";
IOBUF PORT  "FLOW_D[1]" IO_TYPE=LVCMOS18 PULLMODE=NONE;
LOCATE COMP "FLOW_D[2]" SITE "L18";
IOBUF PORT  "FLOW_D[2]" IO_TYPE=LVCMOS18 PULLMODE=NONE;
LOCATE COMP "FLOW_D[3]" SITE "M17";
IOBUF PORT  "FLOW_D[3]" IO_TYPE=LVCMOS18 PULLMODE=NONE;
LOCATE COMP "FLOW_D[4]" SITE "M18";
IOBUF PORT  "FLOW_D[4]" IO_TYPE=LVCMOS18 PULLMODE=NONE;
LOCATE COMP "FLOW_D[5]" SITE "M19";
IOBUF PORT  "FLOW_D[5]" IO_TYPE=LVCMOS18 PULLMODE=NONE;
LOCATE COMP "FLOW_D[6]" SITE "M20";
IOBUF PORT  "FLOW_D[6]" IO_TYPE=LVCMOS18 PULLMODE=NONE;
LOCATE COMP "FLOW_D[7]" SITE "N16";
IOBUF PORT  "FLOW_D[7]" IO_TYPE=LVCMOS18 PULLMODE=NONE;
