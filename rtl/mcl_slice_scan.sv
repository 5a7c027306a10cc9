// Scan answer of slice 0: captures the scanned record's stamp for the miss channel.
module mcl_slice_scan
  import mcl_slice_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [2:0]        slice_id,

  input  logic              scan_read,       // a record bank is read for the scan at this edge
  input  logic [1:0]        target_bank,
  input  logic [7:0]        target_address,
  input  logic [3:0][127:0] record_data,

  input  logic              scan_taken,
  output logic              scan_pending,
  output logic [9:0]        scan_index,
  output logic [15:0]       scan_stamp,
  output logic              scan_record_valid
);

  logic answer;
  logic captured;

  // The strap is constant, so its decode sits before the register.
  always_ff @(posedge clk) begin
    if (!rst_n)
      answer <= 1'b0;
    else
      answer <= slice_id == 3'd0;
  end

  // INDEX AT THE SCAN EDGE
  always_ff @(posedge clk) begin
    if (!rst_n)
      captured <= 1'b0;
    else
      captured <= scan_read & answer;
  end

  always_ff @(posedge clk) begin
    if (scan_read & answer)
      scan_index <= {target_bank, target_address};
  end

  // RECORD AFTER THE SCAN EDGE
  always_ff @(posedge clk) begin
    if (captured) begin
      scan_stamp        <= record_data[scan_index[9:8]][STAMP_LSB +: 16];
      scan_record_valid <= record_data[scan_index[9:8]][VALID_BIT];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      scan_pending <= 1'b0;
    else if (captured)
      scan_pending <= 1'b1;
    else if (scan_taken)
      scan_pending <= 1'b0;
  end

  assert property (@(posedge clk) disable iff (!rst_n) captured |-> !scan_pending || scan_taken);

endmodule
