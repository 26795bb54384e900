`ifndef MFIB_DEFS_VH
`define MFIB_DEFS_VH

// table words
`define MFIB_WORD_W        36
`define MFIB_ADDR_W        20
`define MFIB_TL_ADDR_W     12
`define MFIB_NODE_BITMAP   35:20
`define MFIB_NODE_BASE     19:0
`define MFIB_REC_STAR_VALID 20
`define MFIB_REC_STAR_PTR  19:0
`define MFIB_ENT_VALID     35
`define MFIB_ENT_IIF       34:32
`define MFIB_ENT_OIF       31:24
`define MFIB_ENT_FORWARD   23
`define MFIB_ENT_PUNT      22
`define MFIB_ENT_DROP      21

// lookup key
`define MFIB_KEY_W         78
`define MFIB_KEY_PORT      77:75
`define MFIB_KEY_SEQ       74:72
`define MFIB_KEY_TTL       71:64
`define MFIB_KEY_SRC       63:32
`define MFIB_KEY_GROUP     31:4

// lookup result
`define MFIB_RES_W         20
`define MFIB_RES_PORT      19:17
`define MFIB_RES_SEQ       16:14
`define MFIB_RES_KIND      13:11
`define MFIB_RES_STAR      10
`define MFIB_RES_PUNT      9
`define MFIB_RES_FORWARD   8
`define MFIB_RES_OIF       7:0

`define MFIB_KIND_FWD        3'd0
`define MFIB_KIND_RPF_FAIL   3'd1
`define MFIB_KIND_NO_ROUTE   3'd2
`define MFIB_KIND_ENTRY_DROP 3'd3
`define MFIB_KIND_ABORT      3'd4

// sram request and return
`define MFIB_EPOCH_W       2
`define MFIB_CTX_W         5
`define MFIB_REQ_W         27
`define MFIB_RET_W         43

// rx stream status at eop
`define MFIB_RXST_OK       2'd0
`define MFIB_RXST_FCS      2'd1
`define MFIB_RXST_OVF      2'd2
`define MFIB_RXST_ABORT    2'd3

// frame reason codes
`define MFIB_RSN_W              5
`define MFIB_RSN_FWD            5'd0
`define MFIB_RSN_FWD_EMPTY      5'd1
`define MFIB_RSN_PUNT_IGMP      5'd2
`define MFIB_RSN_PUNT_PIM       5'd3
`define MFIB_RSN_PUNT_LINK_LOCAL 5'd4
`define MFIB_RSN_PUNT_OPTIONS   5'd5
`define MFIB_RSN_PUNT_RPF       5'd6
`define MFIB_RSN_PUNT_NO_ROUTE  5'd7
`define MFIB_RSN_ENTRY_DROP     5'd8
`define MFIB_RSN_BAD_FCS        5'd9
`define MFIB_RSN_RUNT           5'd10
`define MFIB_RSN_GIANT          5'd11
`define MFIB_RSN_NON_IPV4       5'd12
`define MFIB_RSN_UNICAST        5'd13
`define MFIB_RSN_BAD_DA         5'd14
`define MFIB_RSN_HDR_CSUM       5'd15
`define MFIB_RSN_TTL            5'd16
`define MFIB_RSN_BAD_LENGTH     5'd17
`define MFIB_RSN_LOOKUP_ABORT   5'd18
`define MFIB_RSN_NO_CONTEXT     5'd19
`define MFIB_RSN_NO_BUFFER      5'd20
`define MFIB_RSN_RX_ABORT       5'd21
`define MFIB_RSN_FIFO_OVERFLOW  5'd22
// parser-only markers, never counted
`define MFIB_RSN_LOOKUP_BAD_LENGTH 5'd25
`define MFIB_RSN_LOOKUP         5'd31

// buffer
`define MFIB_CELL_W        256
`define MFIB_CELL_IDX_W    12
`define MFIB_CELLS         4096
`define MFIB_MAX_FRAME     1518
`define MFIB_MIN_FRAME     64
`define MFIB_SLOTS         10

// table access targets
`define MFIB_TGT_BANK_A    2'd0
`define MFIB_TGT_BANK_B    2'd1
`define MFIB_TGT_TOP       2'd2

`endif
