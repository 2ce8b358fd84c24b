// Aging sweeper

module sav_top_age_sweeper (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        interval_write,
  input  logic [31:0] interval_wdata,
  output logic [31:0] age_interval,
  output logic [7:0]  age_next,
  output logic        age_issue_valid,
  output logic [7:0]  age_issue_bucket,
  input  logic [7:0]  age_done_return
);

  logic        waiting;
  logic [7:0]  done_seen;
  logic [7:0]  done_now;
  logic [31:0] cycle_count;

  assign done_now = done_seen | age_done_return;

  // Count the interval, send a bucket, collect every lane's done
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      age_interval <= '0;
      age_next <= '0;
      age_issue_valid <= 1'b0;
      waiting <= 1'b0;
      done_seen <= '0;
      cycle_count <= 32'd1;
    end else begin
      age_issue_valid <= 1'b0;

      if (waiting) begin
        done_seen <= done_now;
        if (&done_now) begin
          waiting <= 1'b0;
          cycle_count <= 32'd1;
        end
      end else if (age_interval != '0) begin
        if (cycle_count >= age_interval) begin
          age_issue_valid <= 1'b1;
          age_next <= age_next + 8'd1;
          waiting <= 1'b1;
          done_seen <= '0;
        end else begin
          cycle_count <= cycle_count + 32'd1;
        end
      end

      // Restart the interval on every write, so a shorter value takes effect cleanly
      if (interval_write) begin
        age_interval <= interval_wdata;
        cycle_count <= 32'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!waiting) begin
      age_issue_bucket <= age_next;
    end
  end

endmodule
