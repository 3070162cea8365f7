// Behavioural solver lane

module lane_model (
  input  logic        clk,
  input  logic        rst,
  input  int          latency,

  input  logic        sol_valid,
  input  logic        sol_first,
  input  logic        sol_last,
  input  logic [31:0] sol_a,
  input  logic [31:0] sol_b,
  input  logic [35:0] sol_init_i,
  input  logic [35:0] sol_init_q,

  output logic        sol_result_valid,
  output logic [35:0] sol_result_i,
  output logic [35:0] sol_result_q,

  output int          errors,
  output int          dots
);

  localparam int DEPTH = 32;

  logic signed [35:0] sum_i;
  logic signed [35:0] sum_q;
  logic               open;
  logic               pending_valid [DEPTH];
  logic [35:0]        pending_i [DEPTH];
  logic [35:0]        pending_q [DEPTH];

  // Round one part of conj(a) * b as a lane does
  function automatic logic signed [35:0] lane_round(input logic signed [32:0] product);
    logic signed [33:0] biased;
    biased = 34'(product) + 34'sd32;
    return 36'(biased >>> 6);
  endfunction

  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;
  logic signed [32:0] product_i;
  logic signed [32:0] product_q;
  logic signed [35:0] base_i;
  logic signed [35:0] base_q;
  logic signed [35:0] next_i;
  logic signed [35:0] next_q;

  assign a_i = sol_a[31:16];
  assign a_q = sol_a[15:0];
  assign b_i = sol_b[31:16];
  assign b_q = sol_b[15:0];
  assign product_i = 33'(a_i) * 33'(b_i) + 33'(a_q) * 33'(b_q);
  assign product_q = 33'(a_i) * 33'(b_q) - 33'(a_q) * 33'(b_i);
  assign base_i = sol_first ? $signed(sol_init_i) : sum_i;
  assign base_q = sol_first ? $signed(sol_init_q) : sum_q;
  assign next_i = base_i + lane_round(product_i);
  assign next_q = base_q + lane_round(product_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      sum_i <= '0;
      sum_q <= '0;
      errors <= 0;
      dots <= 0;
      for (int index = 0; index < DEPTH; index++) begin
        pending_valid[index] <= 1'b0;
      end
    end else begin
      // Move the finished sums towards the result port
      for (int index = 0; index < DEPTH - 1; index++) begin
        pending_valid[index] <= pending_valid[index + 1];
        pending_i[index] <= pending_i[index + 1];
        pending_q[index] <= pending_q[index + 1];
      end
      pending_valid[DEPTH - 1] <= 1'b0;

      // Accumulate one beat
      if (sol_valid) begin
        if (sol_first == open) begin
          $display("lane: beat with first=%0d while a dot product is %s", sol_first,
                   open ? "open" : "closed");
          errors <= errors + 1;
        end
        sum_i <= next_i;
        sum_q <= next_q;
        open <= ~sol_last;
        if (sol_last) begin
          pending_valid[latency - 1] <= 1'b1;
          pending_i[latency - 1] <= next_i;
          pending_q[latency - 1] <= next_q;
          dots <= dots + 1;
        end
      end else if (sol_first | sol_last) begin
        $display("lane: first or last without valid");
        errors <= errors + 1;
      end
    end
  end

  assign sol_result_valid = pending_valid[0];
  assign sol_result_i = pending_valid[0] ? pending_i[0] : 36'hbad_bad_bad;
  assign sol_result_q = pending_valid[0] ? pending_q[0] : 36'hbad_bad_bad;

endmodule
