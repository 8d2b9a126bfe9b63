// TAP driver: TMS and TDI change after the falling edge, TDO is read just

static task tap_request(input int kind, input int length, input logic [31:0] data, output logic [31:0] result);
  tap_request_kind = kind;
  tap_request_length = length;
  tap_request_data = data;
  tap_request_pending = 1'b1;
  wait (!tap_request_pending);
  result = tap_result_data;
endtask

static task tap_step(input bit tms, input bit tdi, output bit tdo);
  logic [31:0] result;
  tap_request(SCAN_STEP, 1, {30'h0, tdi, tms}, result);
  tdo = result[0];
endtask

// Test-Logic-Reset by TMS, then Run-Test/Idle
static task tap_reset_by_tms();
  bit tdo;
  for (int i = 0; i < 6; i++)
    tap_step(i < 5, 1'b0, tdo);
endtask

// From Run-Test/Idle back to Run-Test/Idle
static task tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
  logic [31:0] result;
  tap_request(SCAN_IR, 4, {28'h0, code}, result);
  captured = result[3:0];
endtask

static task tap_shift_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
  tap_request(SCAN_DR, length, data_in, data_out);
endtask

// Every IR capture ends in 01
static task tap_load_ir(input logic [3:0] code);
  logic [3:0] captured;
  tap_shift_ir(code, captured);
  bench_check(captured[1:0] == 2'b01, $sformatf("TAP: IR captured %b, not ending in 01", captured));
endtask

static task tap_check_idcode(input string when);
  logic [31:0] value;
  tap_shift_dr(32, 32'h0, value);
  bench_check(value == IDCODE, $sformatf("TAP %s: IDCODE read %h, expected %h", when, value, IDCODE));
endtask

// trst_n alone, with tck stopped for the whole pulse
static task pulse_trst_without_tck();
  longint rises;
  tck_enable = 1'b0;
  #(TCK_PERIOD_NS * 1.37);
  rises = tck_rises;
  trst_n = 1'b0;
  -> reset_drive;
  #(TCK_PERIOD_NS * 1.5);
  trst_n = 1'b1;
  -> reset_drive;
  #(TCK_PERIOD_NS * 0.81);
  bench_check(tck_rises == rises, "bench: tck ran during the trst_n pulse");
  tck_enable = 1'b1;
endtask
