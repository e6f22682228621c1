// Read response registers
// The 512 bits of a read come from both halves of its bank, and the mask from
// the byte-valid word or the full flag, both sampled at W3.
module wpq_read_gather (
  input  logic         clock,
  input  logic         reset_n,

  input  logic         response,
  input  logic [7:0]   response_id,
  input  logic         response_hit,
  input  logic         response_full,
  input  logic [1:0]   response_bank,

  input  logic [255:0] half_data [8],
  input  logic [63:0]  valid_data,

  output logic         fe_rsp_valid,
  output logic [7:0]   fe_rsp_id,
  output logic [511:0] fe_rsp_data,
  output logic [63:0]  fe_rsp_mask
);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      fe_rsp_valid <= 1'b0;
    end else begin
      fe_rsp_valid <= response;
    end
  end

  always_ff @(posedge clock) begin
    if (response) begin
      fe_rsp_id <= response_id;
      fe_rsp_data <= {half_data[{response_bank, 1'b1}], half_data[{response_bank, 1'b0}]};
      if (!response_hit) begin
        fe_rsp_mask <= '0;
      end else if (response_full) begin
        fe_rsp_mask <= '1;
      end else begin
        fe_rsp_mask <= valid_data;
      end
    end
  end

endmodule
