// Flush sequencer
// The synchronized power-fail request starts the flush, which lasts until
// reset. Intake stops, drains run regardless of the watermarks, and the done
// flag rises once no write is left in the pipeline and the queue and the
// tracker are empty.
module wpq_flush (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       pf_req_sync,
  input  logic [8:0] occupancy,
  input  logic       tracker_empty,
  input  logic       writes_in_flight,
  input  logic       write_empty,
  output logic       flush,
  output logic       flush_done
);

  logic empty;

  assign empty = (occupancy == 9'd0) & tracker_empty & ~writes_in_flight & write_empty;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      flush <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      flush <= flush | pf_req_sync;
      flush_done <= flush_done | (flush & empty);
    end
  end

  // The done flag follows an empty queue and tracker by one edge, which puts
  // it at the second edge after the last dr_done_valid is sampled.
  logic done_due;

  always_ff @(posedge clock) begin
    done_due <= reset_n & flush & empty;
  end

  always_comb begin
    if (done_due && reset_n) begin
      assert (flush_done);
    end
  end

endmodule
