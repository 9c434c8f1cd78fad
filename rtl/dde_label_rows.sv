// ============================================================================
// dde_label_rows.sv  --  previous-row labels and record store low half
// ============================================================================

module dde_label_rows (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        entry_write,
  input  logic [8:0]  entry_column,
  input  logic [13:0] entry_data,
  input  logic        entry_read,
  input  logic [8:0]  entry_read_column,

  input  logic        store_write,
  input  logic [8:0]  store_address,
  input  logic [31:0] store_data,
  input  logic        store_read,
  input  logic [8:0]  store_read_address,

  output logic        read_valid,
  output logic [31:0] read_data
);

  logic        read_issue;
  logic        issued_d1;
  logic [31:0] macro_read_data;

  assign read_issue = entry_read || store_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_d1  <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      issued_d1  <= read_issue;
      read_valid <= issued_d1;
    end
  end

  // Macro read data goes straight into the capture register.
  always_ff @(posedge clk) begin
    if (issued_d1)
      read_data <= macro_read_data;
  end

  dde_sram_512x32 u_m2 (
    .clk           (clk),
    .write_enable  (entry_write || store_write),
    .write_address (store_write ? store_address : entry_column),
    .write_data    (store_write ? store_data : {18'd0, entry_data}),
    .write_mask    (4'hF),
    .read_enable   (read_issue),
    .read_address  (store_read ? store_read_address : entry_read_column),
    .read_data     (macro_read_data)
  );

  // The store write wins the write port, so an entry write in the same clock
  // would be lost. Decisions end with pass one, and the first store write
  // comes at least six clocks later.
  always_ff @(posedge clk) begin
    assert (!(store_write && entry_write))
      else $error("dde_label_rows: store write and entry write of column %0d in one cycle", entry_column);
  end

endmodule
