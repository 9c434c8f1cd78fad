// ============================================================================
// dde_label_queue.sv  --  map pixel queue and record store high half
// ============================================================================

module dde_label_queue
  import dde_label_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear,
  input  logic        push_valid,
  input  queue_word_t push_word,
  output logic        overflow,
  output logic        truncated,

  output logic        head_valid,
  output queue_word_t head_word,
  output queue_word_t head_next_hold,
  output queue_word_t head_next_pop,
  input  logic        pop,

  input  logic        store_write,
  input  logic [8:0]  store_address,
  input  logic [31:0] store_data,
  input  logic        store_read,
  input  logic [8:0]  store_read_address,
  output logic [31:0] store_read_data
);

  logic [8:0]  write_pointer;
  logic [8:0]  issue_pointer;
  logic [9:0]  stored;
  logic [9:0]  unissued;
  logic [1:0]  in_flight;
  logic [2:0]  buffered;
  logic        taken;
  logic        store_read_d1;
  logic [31:0] macro_read_data;
  logic        full;
  logic        accept;
  logic        issue;
  logic        issued_d1;
  logic        issued_d2;
  logic [31:0] capture;
  queue_word_t buffer [4];

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------
  assign full   = stored == 10'(QUEUE_DEPTH);
  assign accept = push_valid && !full && !truncated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      truncated     <= 1'b0;
      overflow      <= 1'b0;
    end else begin
      overflow <= push_valid && full && !truncated && !clear;
      if (clear) begin
        write_pointer <= '0;
        truncated     <= 1'b0;
      end else begin
        if (accept)
          write_pointer <= write_pointer + 9'd1;
        if (push_valid && full)
          truncated <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read side: a word reaches the head three clocks after its read, so up to
  // four words are in flight or buffered
  // ---------------------------------------------------------------------------
  assign taken = pop && head_valid;
  assign issue = !clear && !store_read && unissued != '0 && (3'(in_flight) + buffered) < 3'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_pointer <= '0;
      unissued      <= '0;
      stored        <= '0;
      in_flight     <= '0;
      buffered      <= '0;
      issued_d1     <= 1'b0;
      issued_d2     <= 1'b0;
    end else if (clear) begin
      issue_pointer <= '0;
      unissued      <= '0;
      stored        <= '0;
      in_flight     <= '0;
      buffered      <= '0;
      issued_d1     <= 1'b0;
      issued_d2     <= 1'b0;
    end else begin
      issued_d1 <= issue;
      issued_d2 <= issued_d1;
      if (issue)
        issue_pointer <= issue_pointer + 9'd1;
      unissued  <= unissued + 10'(accept) - 10'(issue);
      stored    <= stored + 10'(accept) - 10'(taken);
      in_flight <= in_flight + 2'(issue) - 2'(issued_d2);
      buffered  <= buffered + 3'(issued_d2) - 3'(taken);
    end
  end

  // Macro read data goes straight into the capture register.
  always_ff @(posedge clk) begin
    if (issued_d1 || store_read_d1)
      capture <= macro_read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      store_read_d1 <= 1'b0;
    else
      store_read_d1 <= store_read;
  end

  // The head is always buffer[0], so the decision sees a register.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (taken && slot < 3)
        buffer[slot] <= buffer[slot + 1];
    end
    if (issued_d2)
      buffer[2'(buffered - 3'(taken))] <= queue_word_t'(capture[17:0]);
  end

  assign head_valid      = buffered != 3'd0;
  assign head_word       = buffer[0];

  // head of the next clock, without and with a pop
  assign head_next_hold  = (buffered != 3'd0) ? buffer[0] : queue_word_t'(capture[17:0]);
  assign head_next_pop   = (buffered >= 3'd2) ? buffer[1] : queue_word_t'(capture[17:0]);
  assign store_read_data = capture;

  // ---------------------------------------------------------------------------
  // M6: queue words during pass one, record high halves during pass two
  // ---------------------------------------------------------------------------
  dde_sram_512x32 u_m6 (
    .clk           (clk),
    .write_enable  (accept || store_write),
    .write_address (store_write ? store_address : write_pointer),
    .write_data    (store_write ? store_data : {14'd0, push_word}),
    .write_mask    (4'hF),
    .read_enable   (issue || store_read),
    .read_address  (store_read ? store_read_address : issue_pointer),
    .read_data     (macro_read_data)
  );

  // The store write wins the write port, so a push accepted in the same
  // clock would be lost. The last push comes at most two clocks after pass
  // one ends, and the first store write at least six.
  always_ff @(posedge clk) begin
    assert (!(store_write && accept))
      else $error("dde_label_queue: store write and queue push at word %0d in one cycle", write_pointer);
  end

endmodule
