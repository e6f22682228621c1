// Front-end port registers
// Write beats and reads are captured at the pins into small buffers whose
// readies come from flops, and the head of the write buffer is the beat in W1.
// Because a write is placed in the order at the edge of its last beat, each
// buffered read carries a flag that says whether a placed write is still ahead
// of it; with three write entries at most one such write can be waiting.
module wpq_intake (
  input  logic         clock,
  input  logic         write_clock,
  input  logic         read_clock,
  input  logic         reset_n,
  input  logic         stop_writes,

  input  logic         fe_wr_valid,
  input  logic         fe_wr_last,
  input  logic [7:0]   fe_wr_id,
  input  logic [31:0]  fe_wr_addr,
  input  logic [255:0] fe_wr_data,
  input  logic [31:0]  fe_wr_mask,
  output logic         fe_wr_ready_q,

  input  logic         fe_rd_valid,
  input  logic [7:0]   fe_rd_id,
  input  logic [31:0]  fe_rd_addr,
  output logic         fe_rd_ready_q,

  output logic         write_head_valid,
  output logic         write_head_last,
  output logic [7:0]   write_head_id,
  output logic [31:0]  write_head_address,
  output logic [255:0] write_head_data,
  output logic [31:0]  write_head_mask,
  output logic         write_next_valid,
  output logic         write_next_last,
  output logic [31:0]  write_next_address,
  output logic [31:0]  write_next_mask,
  output logic         write_empty,
  input  logic         write_pop,
  input  logic         placed_issue,

  output logic         read_head_valid,
  output logic         read_head_behind,
  output logic [7:0]   read_head_id,
  output logic [31:0]  read_head_address,
  output logic         read_empty,
  input  logic         read_pop
);

  // write buffer: three entries, the head being the beat in W1
  logic         write_last [3];
  logic [7:0]   write_id [3];
  logic [31:0]  write_address [3];
  logic [255:0] write_data [3];
  logic [31:0]  write_mask [3];
  logic [1:0]   write_in;
  logic [1:0]   write_out;
  logic [1:0]   write_after;
  logic [1:0]   write_count;
  logic [1:0]   write_count_next;
  logic         write_push;

  assign write_push = fe_wr_valid & fe_wr_ready_q;

  always_ff @(posedge write_clock) begin
    if (write_push) begin
      write_last[write_in] <= fe_wr_last;
      write_id[write_in] <= fe_wr_id;
      write_address[write_in] <= fe_wr_addr;
      write_data[write_in] <= fe_wr_data;
      write_mask[write_in] <= fe_wr_mask;
    end
  end

  assign write_count_next = write_count + {1'b0, write_push} - {1'b0, write_pop};

  always_ff @(posedge write_clock) begin
    if (!reset_n) begin
      write_in <= 2'd0;
      write_out <= 2'd0;
      write_count <= 2'd0;
    end else begin
      if (write_push) begin
        write_in <= (write_in == 2'd2) ? 2'd0 : write_in + 2'd1;
      end
      if (write_pop) begin
        write_out <= write_after;
      end
      write_count <= write_count_next;
    end
  end

  assign write_after = (write_out == 2'd2) ? 2'd0 : write_out + 2'd1;

  assign write_head_valid = write_count != 2'd0;
  assign write_head_last = write_last[write_out];
  assign write_head_id = write_id[write_out];
  assign write_head_address = write_address[write_out];
  assign write_head_data = write_data[write_out];
  assign write_head_mask = write_mask[write_out];
  assign write_next_valid = write_count[1];
  assign write_next_last = write_last[write_after];
  assign write_next_address = write_address[write_after];
  assign write_next_mask = write_mask[write_after];
  assign write_empty = write_count == 2'd0;

  // Intake stops for good once the flush starts; the ready flop lags
  // pf_req_sync by one edge, so a beat can still land at that edge.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      fe_wr_ready_q <= 1'b0;
    end else begin
      fe_wr_ready_q <= ~stop_writes & (write_count_next != 2'd3);
    end
  end

  // placed write not yet past W1
  logic placed;
  logic placed_next;

  assign placed_next = (placed & ~placed_issue) | (write_push & fe_wr_last);

  always_ff @(posedge write_clock) begin
    if (!reset_n) begin
      placed <= 1'b0;
    end else begin
      placed <= placed_next;
    end
  end

  // read buffer
  logic [7:0]  read_id [2];
  logic [31:0] read_address [2];
  logic        read_behind [2];
  logic        read_in;
  logic        read_out;
  logic [1:0]  read_count;
  logic [1:0]  read_count_next;
  logic        read_push;

  assign read_push = fe_rd_valid & fe_rd_ready_q;

  always_ff @(posedge read_clock) begin
    if (read_push) begin
      read_id[read_in] <= fe_rd_id;
      read_address[read_in] <= fe_rd_addr;
    end
  end

  always_ff @(posedge read_clock) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (read_push && read_in == entry[0]) begin
        read_behind[entry] <= placed_next;
      end else if (placed_issue) begin
        read_behind[entry] <= 1'b0;
      end
    end
  end

  assign read_count_next = read_count + {1'b0, read_push} - {1'b0, read_pop};

  always_ff @(posedge read_clock) begin
    if (!reset_n) begin
      read_in <= 1'b0;
      read_out <= 1'b0;
      read_count <= 2'd0;
    end else begin
      if (read_push) begin
        read_in <= ~read_in;
      end
      if (read_pop) begin
        read_out <= ~read_out;
      end
      read_count <= read_count_next;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      fe_rd_ready_q <= 1'b0;
    end else begin
      fe_rd_ready_q <= read_count_next != 2'd2;
    end
  end

  assign read_head_valid = read_count != 2'd0;
  assign read_head_behind = read_behind[read_out];
  assign read_head_id = read_id[read_out];
  assign read_head_address = read_address[read_out];
  assign read_empty = read_count == 2'd0;

endmodule
