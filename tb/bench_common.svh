// Failure reporting, bench random numbers and address helpers

static function void bench_fail(input string reason);
  fail_count = fail_count + 1;
  if (fail_count <= 20)
    $display("BENCH FAIL %s [cycle %0d, %0.3f ns]", reason, cycle, $realtime);
  // Stop early, so that a broken design does not cost the whole time budget
  if (fail_count == 20) begin
    $display("BENCH FAIL run %s stopped after %0d failures", test_name, fail_count);
    $finish;
  end
endfunction

static function void bench_check(input bit condition, input string reason);
  check_count = check_count + 1;
  if (!condition)
    bench_fail(reason);
endfunction

static function bit [31:0] random32();
  prng_state = prng_state ^ (prng_state << 13);
  prng_state = prng_state ^ (prng_state >> 17);
  prng_state = prng_state ^ (prng_state << 5);
  return prng_state;
endfunction

static function int random_below(input int limit);
  return int'(random32() % limit);
endfunction

static function logic [7:0] random_mask();
  logic [7:0] mask;
  mask = random32() & 8'hFF;
  if (mask == 8'h00)
    mask = 8'h01;
  return mask;
endfunction

// Addresses
static function logic [32:0] line_address(input int part, input int set, input logic [21:0] tag);
  return {tag, set[8:0], part[1:0]};
endfunction

static function logic [30:0] local_address(input logic [32:0] line);
  return line[32:2];
endfunction

static function int partition_of(input logic [32:0] line);
  return int'(line[1:0]);
endfunction

static function int set_of(input logic [32:0] line);
  return int'(line[10:2]);
endfunction

static function int set_parity(input int set);
  logic [8:0] bits;
  bits = set[8:0];
  return int'(^bits);
endfunction

static function int channel_of(input logic [32:0] line);
  return 2 * partition_of(line) + set_parity(set_of(line));
endfunction

static function logic [32:0] memory_key(input int part, input logic [30:0] local_line);
  return {local_line, part[1:0]};
endfunction

static function string access_name(input bit write);
  return write ? "write" : "read";
endfunction

static function string op_name(input logic [2:0] op);
  case (op)
    CMD_RD: return "RD";
    CMD_WR: return "WR";
    CMD_MISS: return "MISS";
    CMD_UNC_RD: return "UNC_RD";
    CMD_UNC_WR: return "UNC_WR";
    CMD_EVICT: return "EVICT";
    default: return $sformatf("op%0d", op);
  endcase
endfunction
