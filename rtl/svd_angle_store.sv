module svd_angle_store
  import svd_pkg::*;
(
  input  logic clk,
  input  logic write,
  input  logic write_buffer,
  input  logic [PAIR_W-1:0] write_pair,
  input  logic write_swap,
  input  logic [COEF_W-1:0] write_c,
  input  logic [COEF_W-1:0] write_sre,
  input  logic [COEF_W-1:0] write_sim,
  input  logic read_buffer,
  input  logic [PAIR_W-1:0] read_pair,
  output logic read_swap,
  output logic [COEF_W-1:0] read_c,
  output logic [COEF_W-1:0] read_sre,
  output logic [COEF_W-1:0] read_sim
);

  // c lies in 0 to 65537 and sigma within +-46342, so one bit of each field is dropped
  localparam int FIELD_W = COEF_W - 1;
  localparam int ENTRIES = 2 * PAIRS;

  logic [3*FIELD_W:0] entries [ENTRIES];
  logic [3*FIELD_W:0] selected;
  logic [FIELD_W-1:0] c_field;
  logic [FIELD_W-1:0] sre_field;
  logic [FIELD_W-1:0] sim_field;

  always_ff @(posedge clk) begin
    if (write) begin
      entries[{write_buffer, write_pair}] <= {write_swap, write_c[FIELD_W-1:0], write_sre[FIELD_W-1:0], write_sim[FIELD_W-1:0]};
      assert (!write_c[FIELD_W]);
      assert (write_sre[FIELD_W] == write_sre[FIELD_W-1]);
      assert (write_sim[FIELD_W] == write_sim[FIELD_W-1]);
    end
  end

  // read as an and-or of decoded entries, which maps smaller than a mux tree
  always_comb begin
    selected = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      selected = selected | (entries[e] & {(3 * FIELD_W + 1){{read_buffer, read_pair} == 4'(e)}});
    end
  end

  assign {read_swap, c_field, sre_field, sim_field} = selected;
  assign read_c = {1'b0, c_field};
  assign read_sre = {sre_field[FIELD_W-1], sre_field};
  assign read_sim = {sim_field[FIELD_W-1], sim_field};

endmodule
