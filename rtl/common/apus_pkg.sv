// Apus-EDM shared definitions

package apus_pkg;

  // Sizes
  localparam int LANES = 4;
  localparam int PARTS = 4;
  localparam int FIELD_BYTES = 16;
  localparam int FP_BITS = 40;
  localparam int BUCKET_BITS = 10;
  localparam int REC_BITS = 20;
  localparam int FIDX_BITS = 3;
  localparam int FLOW_BITS = 9;
  localparam int SEQ_BITS = 16;
  localparam int TYPE_BITS = 4;
  localparam int STASH_ENTRIES = 8;
  localparam int MAX_KICKS = 16;
  localparam int CMD_QUEUE_DEPTH = 8;
  localparam int OUT_QUEUE_DEPTH = 4;
  localparam int REORDER_DEPTH = 16;
  localparam int RESULT_CREDITS = REORDER_DEPTH / 4;
  localparam int RP_FIFO_DEPTH = 8;
  localparam int RAM_WORDS = 256;
  localparam int RAM_BITS = 128;

  // Denied cycles before an engine step wins its bank
  localparam int STARVE_LIMIT = 24;

  // Cycles a hash pass waits for a free place before it takes a cycle of its own
  localparam int PASS_WAIT = 96;

  // Field check state from normalize to hash: pass flag, check method and
  // one 7-bit residue term for each of the 16 digit positions
  localparam int CHECK_STATE_BITS = 1 + 2 + 16 * 7;

  // Result status, as seen at pe_status
  localparam logic [1:0] STATUS_INVALID = 2'd0;
  localparam logic [1:0] STATUS_MISS = 2'd1;
  localparam logic [1:0] STATUS_HIT = 2'd2;

  // Command kinds on the dn_ stream
  localparam logic [2:0] CMD_LOOKUP = 3'd0;
  localparam logic [2:0] CMD_PASS = 3'd1;
  localparam logic [2:0] CMD_FLOW_CLEAR = 3'd2;
  localparam logic [2:0] CMD_KEY = 3'd3;
  localparam logic [2:0] CMD_POLICY = 3'd4;
  localparam logic [2:0] CMD_MARK = 3'd5;

  // Check-digit methods in a policy word
  localparam logic [1:0] CHECK_NONE = 2'd0;
  localparam logic [1:0] CHECK_LUHN = 2'd1;
  localparam logic [1:0] CHECK_MOD11 = 2'd2;
  localparam logic [1:0] CHECK_MOD97 = 2'd3;

  // Character sets in a policy word
  localparam logic [1:0] CHARSET_PRINTABLE = 2'd0;
  localparam logic [1:0] CHARSET_DIGITS = 2'd1;
  localparam logic [1:0] CHARSET_ALNUM = 2'd2;
  localparam logic [1:0] CHARSET_UPPER_ALNUM = 2'd3;

  // Register map (word addresses on rp_addr)
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h001;
  localparam logic [11:0] REG_CONTROL = 12'h002;
  localparam logic [11:0] REG_BIST_FAIL = 12'h003;
  localparam logic [11:0] REG_KEY0 = 12'h004;
  localparam logic [11:0] REG_THRESHOLD = 12'h008;
  localparam logic [11:0] REG_POLICY0 = 12'h010;
  localparam logic [11:0] REG_INS_DATA0 = 12'h020;
  localparam logic [11:0] REG_INS_GO = 12'h024;
  localparam logic [11:0] REG_FLOW_CLEAR = 12'h025;
  localparam logic [11:0] REG_CNT_LOOKUPS = 12'h030;
  localparam logic [11:0] REG_CNT_HITS = 12'h031;
  localparam logic [11:0] REG_CNT_MATCHES = 12'h032;
  localparam logic [11:0] REG_CNT_INVALID = 12'h033;
  localparam logic [11:0] REG_CNT_INS_DONE = 12'h034;
  localparam logic [11:0] REG_CNT_INS_REFUSED = 12'h035;
  localparam logic [31:0] ID_VALUE = 32'h4544_4d01;

  // One table entry, 64 bits, two to a row
  typedef struct packed {
    logic valid;
    logic [FIDX_BITS-1:0] fidx;
    logic [REC_BITS-1:0] rec;
    logic [FP_BITS-1:0] fp;
  } entry_t;

  // Command from the top to a partition
  typedef struct packed {
    logic [2:0] kind;
    logic [8*FIELD_BYTES-1:0] data;
    logic [TYPE_BITS-1:0] ftype;
    logic [FLOW_BITS-1:0] flow;
    logic [SEQ_BITS-1:0] seq;
    logic [REC_BITS-1:0] rec;
    logic [FIDX_BITS-1:0] fidx;
  } command_t;

  // Result from a partition to the top
  typedef struct packed {
    logic flow_clear;
    logic [1:0] status;
    logic [REC_BITS-1:0] rec;
    logic [FIDX_BITS-1:0] fidx;
    logic [FLOW_BITS-1:0] flow;
    logic [SEQ_BITS-1:0] seq;
    logic [TYPE_BITS-1:0] ftype;
  } result_t;

  // Bucket partner: bank bits never zero, so the two buckets sit in different banks
  function automatic logic [BUCKET_BITS-1:0] alt_of(input logic [FP_BITS-1:0] fp);
    logic [1:0] bank;
    bank = fp[39:38];
    if (bank == 2'b00) begin
      bank = 2'b01;
    end
    return {bank, fp[37:30]};
  endfunction

endpackage
