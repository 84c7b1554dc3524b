// Bitmap combine and output

module sfe_combine
  import sfe_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                enable,
  input  logic                                scan_en,

  // oldest group
  input  logic                                head_valid,
  input  logic                                head_finished,
  input  logic                                head_zero,
  input  logic                                head_has_slot,
  input  logic [SLOT_BITS-1:0]                head_slot,
  input  logic                                head_bank,
  input  logic [INDEX_BITS:0]                 head_low,
  input  logic                                head_last,
  output logic                                retire,

  // banks
  input  logic [1:0][GROUP_BITS-1:0]          bank_first,
  input  logic [1:0][GROUP_BITS-1:INDEX_BITS] bank_high_next,
  input  logic [1:0][3:0][COLUMNS-1:0]        bank_term_mask,
  input  logic [1:0][3:0]                     bank_term_en,
  output logic                                batch_done,
  output logic                                batch_done_bank,

  // alignment memory reads
  output logic                                bitmap_read,
  output logic [5:0]                          bitmap_address,
  input  logic                                bitmap_granted,
  input  logic [COLUMNS-1:0][WORD_BITS-1:0]   bitmap_data,
  output logic                                slot_free,
  output logic [SLOT_BITS-1:0]                slot_freed,

  // bitmap stream
  output logic [WORD_BITS-1:0]                bitmap_tdata,
  output logic                                bitmap_tvalid,
  output logic                                bitmap_tlast,
  output logic [GROUP_BITS-1:0]               bitmap_tuser,
  input  logic                                bitmap_tready
);

  localparam int DEPTH = 3;
  localparam int ENTRY_BITS = WORD_BITS + 1 + GROUP_BITS + 1 + 1;

  typedef enum logic [1:0] {
    IDLE,
    START,
    EMIT,
    GAP
  } state_t;

  state_t                state;
  logic                  bank;
  logic                  zero;
  logic                  has_slot;
  logic [SLOT_BITS-1:0]  slot;
  logic                  batch_end;
  logic [GROUP_BITS-1:0] group;
  logic [INDEX_BITS:0]   low;
  logic [2:0]            word;
  logic [1:0]            queue_count;
  logic                  room;
  logic                  issue;

  // ---------------------------------------------------------------------
  // Word sequencer

  logic first_valid;

  assign room = (queue_count + 2'(first_valid)) < 2'(DEPTH);
  assign bitmap_read = (state == EMIT) && room && has_slot && !zero;
  assign bitmap_address = {slot, word};
  assign issue = (state == EMIT) && room && (bitmap_granted || !has_slot || zero);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      bank <= 1'b0;
      zero <= 1'b0;
      has_slot <= 1'b0;
      slot <= '0;
      batch_end <= 1'b0;
      group <= '0;
      low <= '0;
      word <= 3'd0;
      retire <= 1'b0;
      slot_free <= 1'b0;
      slot_freed <= '0;
    end else begin
      retire <= issue && (word == 3'd7);
      slot_free <= issue && (word == 3'd7) && has_slot;
      slot_freed <= slot;
      case (state)
        IDLE: begin
          if (head_valid && head_finished) begin
            state <= START;
            bank <= head_bank;
            zero <= head_zero;
            has_slot <= head_has_slot;
            slot <= head_slot;
            batch_end <= head_last;
            low <= head_low;
            word <= 3'd0;
          end
        end
        START: begin
          state <= EMIT;
          group[INDEX_BITS-1:0] <= low[INDEX_BITS-1:0];
          group[GROUP_BITS-1:INDEX_BITS] <= low[INDEX_BITS] ? bank_high_next[bank] : bank_first[bank][GROUP_BITS-1:INDEX_BITS];
        end
        EMIT: begin
          if (issue) begin
            word <= word + 3'd1;
            if (word == 3'd7) begin
              state <= GAP;
            end
          end
        end
        GAP: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------
  // Read issued, then the tree on the read data

  logic                  first_zero;
  logic                  first_ones;
  logic                  first_last;
  logic                  first_batch_end;
  logic                  first_bank;
  logic [GROUP_BITS-1:0] first_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_zero <= 1'b0;
      first_ones <= 1'b0;
      first_last <= 1'b0;
      first_batch_end <= 1'b0;
      first_bank <= 1'b0;
      first_group <= '0;
    end else begin
      first_valid <= issue;
      first_zero <= zero;
      first_ones <= !has_slot;
      first_last <= (word == 3'd7);
      first_batch_end <= batch_end && (word == 3'd7);
      first_bank <= bank;
      first_group <= group;
    end
  end

  // The tree sits between the read data and the queue's register, which
  // leaves most of the cycle after the macro's clock-to-output. A group
  // with no live column reads nothing and every enabled term is 1.
  logic [WORD_BITS-1:0] selected;

  always_comb begin
    selected = '0;
    for (int term = 0; term < 4; term++) begin
      logic [WORD_BITS-1:0] product;
      product = {WORD_BITS{bank_term_en[first_bank][term]}};
      for (int c = 0; c < COLUMNS; c++) begin
        if (bank_term_mask[first_bank][term][c] && !first_ones) begin
          product = product & bitmap_data[c];
        end
      end
      selected = selected | product;
    end
    if (first_zero) begin
      selected = '0;
    end
  end

  // ---------------------------------------------------------------------
  // Output queue, whose head is the port register

  logic [ENTRY_BITS-1:0] out_entry;

  sfe_out_queue #(
    .WIDTH(ENTRY_BITS),
    .DEPTH(DEPTH),
    .BYPASS(1'b0)
  ) u_bitmap_queue (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .scan_en(scan_en),
    .push(first_valid),
    .push_data({selected, first_last, first_group, first_batch_end, first_bank}),
    .count(queue_count),
    .out_valid(bitmap_tvalid),
    .out_data(out_entry),
    .out_ready(bitmap_tready)
  );

  assign bitmap_tdata = out_entry[ENTRY_BITS-1 -: WORD_BITS];
  assign bitmap_tlast = out_entry[GROUP_BITS + 2];
  assign bitmap_tuser = out_entry[GROUP_BITS + 1 -: GROUP_BITS];

  // The batch's bank is free once its last word has left.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_done <= 1'b0;
      batch_done_bank <= 1'b0;
    end else begin
      batch_done <= bitmap_tvalid && bitmap_tready && out_entry[1];
      batch_done_bank <= out_entry[0];
    end
  end

endmodule
