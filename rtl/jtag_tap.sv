module jtag_tap #(
  parameter int ENGINES = 4
) (
  input logic tck,
  input logic trst_n,
  input logic tms,
  input logic tdi,
  output logic tdo,
  input logic clk,
  input logic rst_n,
  output logic bist_start,
  input logic [ENGINES-1:0] bist_done,
  input logic [ENGINES-1:0] bist_pass
);

  localparam logic [31:0] IDCODE_VALUE = 32'h15D3_E001;
  localparam int STATUS_BITS = 2 * ENGINES;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE = 4'hC,
    SELECT_DR = 4'h7,
    CAPTURE_DR = 4'h6,
    SHIFT_DR = 4'h2,
    EXIT1_DR = 4'h1,
    PAUSE_DR = 4'h3,
    EXIT2_DR = 4'h0,
    UPDATE_DR = 4'h5,
    SELECT_IR = 4'h4,
    CAPTURE_IR = 4'hE,
    SHIFT_IR = 4'hA,
    EXIT1_IR = 4'h9,
    PAUSE_IR = 4'hB,
    EXIT2_IR = 4'h8,
    UPDATE_IR = 4'hD
  } tap_state_t;

  typedef enum logic [3:0] {
    IDCODE = 4'b0001,
    MBIST_START = 4'b0100,
    MBIST_STATUS = 4'b0101,
    BYPASS = 4'b1111
  } instruction_t;

  tap_state_t state;
  tap_state_t next_state;
  logic [3:0] instruction;
  logic [3:0] instruction_shift;
  logic [31:0] data_shift;
  logic start_request;
  logic [STATUS_BITS-1:0] status;
  logic [STATUS_BITS-1:0] status_synced;

  // controller
  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default: next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= IDCODE;
      instruction <= IDCODE;
    end else begin
      unique case (state)
        TEST_LOGIC_RESET: instruction <= IDCODE;
        CAPTURE_IR: instruction_shift <= 4'b0001;
        SHIFT_IR: instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR: instruction <= instruction_shift;
        default: ;
      endcase
    end
  end

  // status bit 2n is done, 2n+1 pass
  always_comb begin
    for (int n = 0; n < ENGINES; n++) begin
      status[2*n] = bist_done[n];
      status[2*n+1] = bist_pass[n];
    end
  end

  sync_2ff #(
    .WIDTH(STATUS_BITS)
  ) u_status_sync (
    .clk(tck),
    .rst_n(trst_n),
    .d(status),
    .q(status_synced)
  );

  // data registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else begin
      if (state == CAPTURE_DR) begin
        unique case (instruction)
          IDCODE: data_shift <= IDCODE_VALUE;
          MBIST_STATUS: data_shift <= 32'(status_synced);
          default: data_shift <= '0;
        endcase
      end else if (state == SHIFT_DR) begin
        unique case (instruction)
          IDCODE: data_shift <= {tdi, data_shift[31:1]};
          MBIST_STATUS: data_shift[STATUS_BITS-1:0] <= {tdi, data_shift[STATUS_BITS-1:1]};
          default: data_shift[0] <= tdi;
        endcase
      end
    end
  end

  // The request stays high for a whole tck period, which the clk side
  // samples several times, and only its rising edge starts a run.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_request <= 1'b0;
    end else begin
      start_request <= (state == UPDATE_DR) && (instruction == MBIST_START) && data_shift[0];
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // start crossing to clk
  logic start_synced;
  logic start_seen;

  // Both reset to 1, so a request still high from before rst_n starts
  // nothing when rst_n is released.
  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_start_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(start_request),
    .q(start_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b1;
      bist_start <= 1'b0;
    end else begin
      start_seen <= start_synced;
      bist_start <= start_synced && !start_seen;
    end
  end

endmodule
