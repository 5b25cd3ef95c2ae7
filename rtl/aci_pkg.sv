package aci_pkg;

    // cell bus
    localparam int CELL_W    = 12;
    localparam int CARRIER_W = 13;
    localparam int CHANNEL_W = 2;
    localparam int CHANNELS  = 4;

    // minimum gap between two symbols of one channel, in core clocks
    localparam int G_MIN = 1536;

    // configuration image
    localparam int CFG_BITS        = 134;
    localparam int CFG_CANCEL      = 0;
    localparam int CFG_WINDOW      = 1;
    localparam int CFG_THRESHOLD   = 17;
    localparam int CFG_KP          = 25;
    localparam int CFG_KF          = 29;
    localparam int CFG_SLOT_ENABLE = 33;
    localparam int CFG_GUARD       = 41;
    localparam int CFG_WEIGHT_REF  = 57;
    localparam int CFG_FRAME       = 65;
    localparam int CFG_P2_PILOTS   = 73;
    localparam int CFG_LAST        = 86;
    localparam int CFG_LAST_W      = 12;

    // register reset values
    localparam logic        RST_CANCEL     = 1'b1;
    localparam logic [15:0] RST_WINDOW     = 16'h7777;
    localparam logic [7:0]  RST_THRESHOLD  = 8'h40;
    localparam logic [3:0]  RST_KP         = 4'd2;
    localparam logic [3:0]  RST_KF         = 4'd4;
    localparam logic [15:0] RST_GUARD      = 16'h4000;
    localparam logic [7:0]  RST_WEIGHT_REF = 8'h40;
    localparam logic [7:0]  RST_FRAME      = 8'd0;
    localparam logic [12:0] RST_P2_PILOTS  = 13'd1000;
    localparam logic [11:0] RST_LAST       = 12'd2720;

    // reset image, slot enables above NUM_SLOTS are not used
    localparam logic [CFG_BITS-1:0] CFG_RESET = {
        RST_LAST, RST_LAST, RST_LAST, RST_LAST,
        RST_P2_PILOTS, RST_FRAME, RST_WEIGHT_REF, RST_GUARD,
        8'hff, RST_KF, RST_KP, RST_THRESHOLD, RST_WINDOW, RST_CANCEL
    };

    // register ring
    localparam int RING_W = 32;

    // core status sender stays idle this long after its reset
    localparam int STATUS_HOLDOFF = 64;

    localparam logic [7:0] ADDR_CONTROL      = 8'h00;
    localparam logic [7:0] ADDR_WINDOW       = 8'h01;
    localparam logic [7:0] ADDR_THRESHOLD    = 8'h02;
    localparam logic [7:0] ADDR_LOOP_GAIN    = 8'h03;
    localparam logic [7:0] ADDR_SLOT_ENABLE  = 8'h04;
    localparam logic [7:0] ADDR_GUARD        = 8'h05;
    localparam logic [7:0] ADDR_WEIGHT_REF   = 8'h06;
    localparam logic [7:0] ADDR_FRAME        = 8'h07;
    localparam logic [7:0] ADDR_P2_PILOTS    = 8'h08;
    localparam logic [7:0] ADDR_LAST_CARRIER = 8'h10;
    localparam logic [7:0] ADDR_STATUS       = 8'h20;
    localparam logic [7:0] ADDR_NOISE        = 8'h21;
    localparam logic [7:0] ADDR_SLOT_POS     = 8'h40;
    localparam logic [7:0] ADDR_SLOT_FRAC    = 8'h60;

    // status image
    localparam int ST_TABLE_VALID = 0;
    localparam int ST_PROTO_ERROR = 4;
    localparam int ST_EARLY_SEEN  = 8;
    localparam int ST_NOISE       = 12;
    localparam int ST_CFG_RECEIVED = 44;
    localparam int ST_SLOTS           = 45;
    localparam int ST_SLOT_W          = 32;
    localparam int ST_SLOT_ACTIVE     = 0;
    localparam int ST_SLOT_CLASS      = 1;
    localparam int ST_SLOT_X          = 3;
    localparam int ST_SLOT_POWER      = 22;
    localparam int ST_SLOT_TRACKING   = 30;
    localparam int ST_SLOT_CANCELLING = 31;

    function automatic int status_bits(input int slots);
        return ST_SLOTS + ST_SLOT_W * CHANNELS * slots;
    endfunction

    // slot position, 1/64 carrier
    localparam int X_W = 19;

endpackage
