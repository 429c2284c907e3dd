// Code generator

module code_gen (
  input  logic        clk,
  input  logic        load,
  input  logic        step,
  input  logic [1:0]  mode,
  input  logic [14:0] start_chip,
  input  logic [26:0] start_state_a,
  input  logic [13:0] start_state_b,
  input  logic [26:0] zero_state_a,
  input  logic [13:0] zero_state_b,
  output logic [1:0]  symbol
);

  localparam logic [1:0] MODE_CA = 2'd0;
  localparam logic [1:0] MODE_L2C = 2'd1;
  localparam logic [1:0] MODE_L5 = 2'd2;

  logic [14:0] chip;
  logic [26:0] state_a;
  logic [13:0] state_b;

  logic [14:0] last_chip;
  logic [14:0] chip_next;
  logic wrap;
  logic [26:0] step_a;
  logic [13:0] step_b;
  logic [26:0] state_a_next;
  logic [13:0] state_b_next;
  logic code_bit;
  logic silent;

  // Select the code length
  always_comb begin
    case (mode)
      MODE_CA:  last_chip = 15'd1022;
      MODE_L2C: last_chip = 15'd20459;
      default:  last_chip = 15'd10229;
    endcase
  end

  assign wrap = (chip == last_chip);
  assign chip_next = wrap ? 15'd0 : chip + 15'd1;

  // Step the registers, stage n in bit n-1
  always_comb begin
    step_a = '0;
    step_b = '0;
    case (mode)
      MODE_CA: begin
        step_a[9:0] = {state_a[8:0], state_a[2] ^ state_a[9]};
        step_b[9:0] = {state_b[8:0], state_b[1] ^ state_b[2] ^ state_b[5] ^ state_b[7] ^ state_b[8] ^ state_b[9]};
      end
      MODE_L2C: begin
        step_a = {state_a[25:0], state_a[2] ^ state_a[3] ^ state_a[4] ^ state_a[5] ^ state_a[8] ^ state_a[10]
                  ^ state_a[12] ^ state_a[15] ^ state_a[18] ^ state_a[20] ^ state_a[23] ^ state_a[26]};
        step_b = state_b;
      end
      MODE_L5: begin
        step_a[12:0] = {state_a[11:0], state_a[8] ^ state_a[9] ^ state_a[11] ^ state_a[12]};
        step_b[12:0] = {state_b[11:0], state_b[0] ^ state_b[2] ^ state_b[3] ^ state_b[5] ^ state_b[6] ^ state_b[7]
                        ^ state_b[11] ^ state_b[12]};
      end
      default: begin
        step_a[13:0] = {state_a[12:0], state_a[0] ^ state_a[5] ^ state_a[7] ^ state_a[13]};
        step_b[13:0] = {state_b[12:0], state_b[3] ^ state_b[4] ^ state_b[6] ^ state_b[7] ^ state_b[11] ^ state_b[13]};
      end
    endcase
  end

  // Apply the wrap, the L2C even slots and the L5 XA reload
  always_comb begin
    state_a_next = step_a;
    state_b_next = step_b;
    if (wrap) begin
      state_a_next = zero_state_a;
      state_b_next = zero_state_b;
    end else if (mode == MODE_L2C && chip_next[0]) begin
      state_a_next = state_a;
    end else if (mode == MODE_L5 && chip_next == 15'd8190) begin
      state_a_next = 27'h0001FFF;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      chip <= start_chip;
      state_a <= start_state_a;
      state_b <= start_state_b;
    end else if (step) begin
      chip <= chip_next;
      state_a <= state_a_next;
      state_b <= state_b_next;
    end
  end

  // Register the symbol as {nonzero, negative}
  always_comb begin
    silent = 1'b0;
    case (mode)
      MODE_CA: begin
        code_bit = state_a[9] ^ state_b[9];
      end
      MODE_L2C: begin
        code_bit = state_a[26];
        silent = chip[0];
      end
      MODE_L5: begin
        code_bit = state_a[12] ^ state_b[12];
      end
      default: begin
        code_bit = state_a[13] ^ state_b[13];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    symbol <= {~silent, code_bit & ~silent};
  end

endmodule
