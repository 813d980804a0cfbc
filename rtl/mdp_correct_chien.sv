// Chien search and Forney values for one codeword, five positions a cycle.
module mdp_correct_chien
  import mdp_gf_pkg::*;
(
  input  logic        clk,
  input  logic        load,
  input  logic [55:0] locator,
  input  logic [47:0] evaluator,
  input  logic [3:0]  length,
  input  logic        capable,          // 2L <= r + erasures
  output logic        done,
  output logic        decoded,          // L roots found at valid positions
  output logic [35:0] position,         // slot s at [6s +: 6]
  output logic [47:0] value             // slot s at [8s +: 8], 0 = empty
);

  // Group g holds positions g, g+8, .., g+32, so the four positions of one
  // device fall into four groups and a failed device costs no extra cycles.
  // A group with several roots is held for one cycle per extra root, because
  // the Forney stages take one root a cycle. The search stops once L roots are
  // found, since a locator of degree L has no more.
  localparam int LANES = 5;
  localparam int GROUPS = 8;
  localparam int SLOTS = 6;

  localparam logic [2047:0] INVERSE = gf_inverse_table();

  logic [7:0] lambda [7];       // Lambda_n alpha^(g n)
  logic [7:0] omega [6];        // Omega_m alpha^(g (m+1))
  logic [3:0] group;
  logic       searching;
  logic [LANES-1:0] taken;
  logic [2:0] found;
  logic [3:0] expected;

  // EVALUATION
  // Error value at X = alpha^position: X Omega(X) / (odd part of Lambda at X).
  logic [LANES-1:0] root;
  logic [7:0] numerator [LANES];
  logic [7:0] denominator [LANES];

  for (genvar p = 0; p < LANES; p++) begin : g_lane
    logic [7:0] even_sum;
    logic [7:0] odd_sum;
    logic [7:0] omega_sum;

    always_comb begin
      even_sum = lambda[0];
      odd_sum = 8'h00;
      for (int n = 1; n < 7; n++) begin
        if (n % 2 == 0)
          even_sum = even_sum ^ gf_mul(lambda[n], gf_pow(8 * p * n));
        else
          odd_sum = odd_sum ^ gf_mul(lambda[n], gf_pow(8 * p * n));
      end
      omega_sum = 8'h00;
      for (int m = 0; m < 6; m++)
        omega_sum = omega_sum ^ gf_mul(omega[m], gf_pow(8 * p * (m + 1)));
    end

    assign root[p] = even_sum == odd_sum;
    assign numerator[p] = omega_sum;
    assign denominator[p] = odd_sum;
  end

  // ROOT SELECTION
  logic [LANES-1:0] pending;
  logic [LANES-1:0] pick;
  logic [LANES-1:0] later;
  logic             advance;
  logic [2:0]       lane;
  logic [2:0]       found_next;

  assign pending = root & ~taken;
  assign pick = pending & (~pending + 1'b1);
  assign later = pending & ~pick;
  assign advance = later == '0;
  assign found_next = (pending != '0 && found != 3'd7) ? found + 3'd1 : found;

  always_comb begin
    lane = 3'd0;
    for (int p = LANES - 1; p >= 0; p--) begin
      if (pick[p])
        lane = 3'(p);
    end
  end

  // FORNEY STAGES
  logic       first_valid;
  logic [5:0] first_position;
  logic [7:0] first_numerator;
  logic [7:0] first_denominator;
  logic       second_valid;
  logic [5:0] second_position;
  logic [7:0] second_numerator;
  logic [7:0] second_inverse;
  logic [2:0] slot_count;
  logic [5:0] slot_position [SLOTS];
  logic [7:0] slot_value [SLOTS];
  logic [7:0] product;
  logic       writing;

  assign product = gf_mul(second_inverse, second_numerator);
  assign writing = second_valid && slot_count != 3'(SLOTS);

  always_ff @(posedge clk) begin
    if (load) begin
      for (int n = 0; n < 7; n++)
        lambda[n] <= locator[8*n +: 8];
      for (int m = 0; m < 6; m++)
        omega[m] <= evaluator[8*m +: 8];
      group <= 4'd0;
      searching <= capable && (length != 4'd0);
      taken <= '0;
      found <= 3'd0;
      expected <= capable ? length : 4'd15;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      slot_count <= 3'd0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_position[s] <= 6'd0;
        slot_value[s] <= 8'h00;
      end
    end else begin
      first_valid <= 1'b0;
      if (searching) begin
        if (pending != '0) begin
          first_valid <= 1'b1;
          first_position <= 6'(group) + 6'(8 * lane);
          first_numerator <= numerator[lane];
          first_denominator <= denominator[lane];
        end
        found <= found_next;
        if (advance) begin
          taken <= '0;
          group <= group + 4'd1;
          if (group == 4'(GROUPS - 1) || {1'b0, found_next} == expected)
            searching <= 1'b0;
          for (int n = 0; n < 7; n++)
            lambda[n] <= gf_mul(lambda[n], gf_pow(n));
          for (int m = 0; m < 6; m++)
            omega[m] <= gf_mul(omega[m], gf_pow(m + 1));
        end else begin
          taken <= taken | pick;
        end
      end

      second_valid <= first_valid;
      second_position <= first_position;
      second_numerator <= first_numerator;
      second_inverse <= INVERSE[8*first_denominator +: 8];

      if (writing) begin
        slot_position[slot_count] <= second_position;
        slot_value[slot_count] <= product;
        slot_count <= slot_count + 3'd1;
      end
    end
  end

  // RESULT
  // The last value is passed on in the cycle it is written, which saves a
  // cycle a line.
  assign done = !searching && !first_valid;
  assign decoded = {1'b0, found} == expected;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign position[6*s +: 6] = (writing && slot_count == 3'(s)) ? second_position : slot_position[s];
    assign value[8*s +: 8] = (writing && slot_count == 3'(s)) ? product : slot_value[s];
  end

endmodule
