// The boundary merge reads a direct add's entry a cycle ahead without a bypass, which is right only while
// direct adds never come in consecutive cycles and never come with a registration.
module direct_spacing (
  input logic clk,
  input logic rst_n,
  input logic direct_add,
  input logic entry_register
);

  logic started = 1'b0;
  logic direct_add_q = 1'b0;

  always_ff @(posedge clk) begin
    started      <= 1'b1;
    direct_add_q <= direct_add;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (started && rst_n) begin
      assert (!(direct_add && direct_add_q));
      assert (!(direct_add && entry_register));
    end
  end

endmodule

bind hit_dispatch direct_spacing u_spacing (.*);
