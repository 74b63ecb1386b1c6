// seeded by the bench; xorshift, so that every simulator draws the same sequence
package crossing_random;
  int unsigned state = 32'h1;

  function automatic int unsigned next();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction
endpackage

// Simulation model of the two-flop synchronizer. A first-stage bit whose input changed since
// the last edge takes its old or its new value at random, as a flop inside its setup and hold
// window would, so the bits of a word that changes can arrive one clock apart.
module synchronizer #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] last_input;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
      last_input <= RESET_VALUE;
    end else begin
      logic [WIDTH-1:0] pick;
      pick = '1;
      if (d != last_input)
        for (int index = 0; index < WIDTH; index++)
          pick[index] = crossing_random::next() >= 32'h8000_0000;
      stage1 <= (d & pick) | (last_input & ~pick);
      stage2 <= stage1;
      last_input <= d;
    end
  end

  assign q = stage2;

endmodule
