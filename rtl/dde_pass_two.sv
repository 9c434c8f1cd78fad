// ============================================================================
// dde_pass_two.sv  --  feature fold, record store and emission
// ============================================================================

module dde_pass_two
  import dde_label_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [8:0]  labels_used,
  input  logic [63:0] summary,
  output logic        done,
  output logic [8:0]  record_count,

  output logic [2:0]  query_group,
  output logic [5:0]  query_label,
  output logic [5:0]  query_below,
  output logic        query_select,
  input  logic        query_lost,

  output logic        parent_read,
  output logic [8:0]  parent_read_address,
  input  logic        parent_read_valid,
  input  logic [9:0]  parent_read_word,

  output logic        op_valid,
  output logic        op_load,
  output logic [8:0]  op_label,
  output features_t   op_features,
  input  logic        load_valid,
  input  features_t   load_data,
  input  logic        features_busy,

  output logic        store_write,
  output logic [8:0]  store_address,
  output logic [63:0] store_data,
  output logic        store_read,
  output logic [8:0]  store_read_address,
  input  logic [31:0] store_read_low,
  input  logic [31:0] store_read_high,

  output logic        record_push,
  output logic [63:0] record_data,
  output logic        record_last,
  input  logic [2:0]  record_space
);

  typedef enum logic [2:0] {IDLE, FOLD, DRAIN, EMIT, SUMMARY, FINISHED} state_t;

  state_t      state;
  logic [8:0]  label;
  logic [8:0]  label_below;
  logic [1:0]  hold;
  logic        issue;
  logic [1:0]  tag_valid;
  logic [1:0]  tag_lost;
  logic [8:0]  emit_index;
  logic [1:0]  emit_in_flight;
  logic        emit_issue;
  logic        store_read_d1;
  logic        store_read_valid;
  logic        strong_root;
  logic [62:0] store_record;

  // ---------------------------------------------------------------------------
  // Fold: roots one a clock, lost labels three clocks, so that a load never
  // overtakes the fold into the same entry. The lost bit of the label is
  // asked for a clock ahead, and the sweep waits a clock at its start. The
  // bitmap's group of 64 is loaded a clock before that, so a root whose next
  // label lies in the group below waits a clock as well.
  // ---------------------------------------------------------------------------
  assign issue               = state == FOLD && hold == 2'd0 && label != 9'd0;
  assign query_group         = (state == IDLE) ? labels_used[8:6]
                             : issue           ? label_below[8:6]
                             :                   label[8:6];
  assign query_label         = label[5:0];
  assign query_below         = label_below[5:0];
  assign query_select        = issue;
  assign parent_read         = issue && query_lost;
  assign parent_read_address = label;

  always_comb begin
    op_valid    = 1'b0;
    op_load     = 1'b0;
    op_label    = label;
    op_features = load_data;
    if (issue) begin
      op_valid = 1'b1;
      op_load  = 1'b1;
    end else if (tag_valid[1] && tag_lost[1] && load_valid && parent_read_valid && parent_read_word[9]) begin
      op_valid = 1'b1;
      op_label = parent_read_word[8:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_lost  <= '0;
    end else begin
      tag_valid <= {tag_valid[0], issue};
      tag_lost  <= {tag_lost[0], issue && query_lost};
    end
  end

  // Roots with a strong pixel are stored in descending label order. The
  // store write leaves through registers, a clock after the entry, to keep
  // the select of the M2 and M6 write muxes off the long wire to the macros.
  assign strong_root = tag_valid[1] && !tag_lost[1] && load_valid && load_data.has_strong;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      store_write <= 1'b0;
    else
      store_write <= strong_root;
  end

  always_ff @(posedge clk) begin
    store_address <= record_count;
    store_record  <= load_data[62:0];
  end

  assign store_data = {1'b0, store_record};

  // ---------------------------------------------------------------------------
  // Emission: stored records from the last one down, then the summary
  // ---------------------------------------------------------------------------
  assign emit_issue         = state == EMIT && emit_index != 9'd0
                              && (3'(emit_in_flight) < record_space);
  assign store_read         = emit_issue;
  assign store_read_address = emit_index - 9'd1;

  // Record words are marked by this unit's own reads, because the row
  // reader's last reads of M2 may still return when the emission starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_read_d1    <= 1'b0;
      store_read_valid <= 1'b0;
    end else begin
      store_read_d1    <= store_read;
      store_read_valid <= store_read_d1;
    end
  end

  assign record_push = (store_read_valid && state == EMIT)
                       || (state == SUMMARY && emit_in_flight == 2'd0 && record_space != 3'd0);
  assign record_data = (state == SUMMARY) ? summary : {store_read_high, store_read_low};
  assign record_last = state == SUMMARY;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      label          <= '0;
      label_below    <= '0;
      hold           <= '0;
      record_count   <= '0;
      emit_index     <= '0;
      emit_in_flight <= '0;
    end else begin
      emit_in_flight <= emit_in_flight + 2'(emit_issue) - 2'(store_read_valid && state == EMIT);
      if (strong_root)
        record_count <= record_count + 9'd1;
      if (hold != 2'd0)
        hold <= hold - 2'd1;
      case (state)
        IDLE: begin
          if (start) begin
            state        <= FOLD;
            label        <= labels_used;
            label_below  <= labels_used - 9'd1;
            record_count <= '0;
            hold         <= 2'd1;
          end
        end
        FOLD: begin
          if (label == 9'd0)
            state <= DRAIN;
          else if (issue) begin
            label       <= label_below;
            label_below <= label_below - 9'd1;
            if (query_lost)
              hold <= 2'd2;
            else if (label[5:0] == 6'd0)
              hold <= 2'd1;
          end
        end
        DRAIN: begin
          if (tag_valid == 2'b00 && !features_busy) begin
            state      <= EMIT;
            emit_index <= record_count;
          end
        end
        EMIT: begin
          if (emit_issue)
            emit_index <= emit_index - 9'd1;
          if (emit_index == 9'd0 && emit_in_flight == 2'd0 && !store_read_valid)
            state <= SUMMARY;
        end
        SUMMARY: begin
          if (record_push)
            state <= FINISHED;
        end
        FINISHED: begin
          state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign done = state == FINISHED;

  // DRAIN is left only with the tags empty, so the last store write is
  // issued no later than that clock and every emission read follows it.
  always_ff @(posedge clk) begin
    assert (!(store_write && state == EMIT))
      else $error("dde_pass_two: record store written during the emission");
  end

endmodule
