// Seeded random numbers and error reporting shared by the unit testbenches
`timescale 1ns / 1ps
package tb_support_pkg;

  // xorshift, so that Verilator and Icarus draw the same stream
  longint unsigned state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed(input int unsigned value);
    state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, value} ^ ({32'h0, value} << 29);
    if (state == 0) state = 1;
  endfunction

  function automatic int unsigned next();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[31:0];
  endfunction

  // uniform in 0 .. limit - 1
  function automatic int unsigned below(input int unsigned limit);
    return (limit == 0) ? 0 : next() % limit;
  endfunction

  function automatic int unsigned between(input int unsigned low, input int unsigned high);
    return low + below(high - low + 1);
  endfunction

  function automatic bit chance(input int unsigned percent);
    return below(100) < percent;
  endfunction

  // errors, printed up to five times per check
  int    errors = 0;
  string check_names [$];
  int    check_counts [$];

  function automatic void error(input string check, input string message);
    int index;
    index = -1;
    errors++;
    foreach (check_names[k]) if (check_names[k] == check) index = k;
    if (index < 0) begin
      check_names.push_back(check);
      check_counts.push_back(0);
      index = check_names.size() - 1;
    end
    check_counts[index]++;
    if (check_counts[index] <= 5) $display("ERROR %s at %0.3f ns: %s", check, $realtime, message);
  endfunction

  function automatic void verdict();
    foreach (check_names[k]) $display("%s: %0d errors", check_names[k], check_counts[k]);
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
  endfunction

endpackage
