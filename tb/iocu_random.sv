// Seeded generator, so every simulator draws the same stimulus
class iocu_random;
  bit [63:0] state = 64'h1;

  function new(bit [63:0] seed);
    state = mix64(seed ^ 64'h9E37_79B9_7F4A_7C15);
    if (state == 0)
      state = 1;
  endfunction

  function bit [63:0] next64();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function int below(int limit);
    if (limit <= 1)
      return 0;
    return int'(next64() % 64'(limit));
  endfunction

  function int range(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function bit chance(int percent);
    return below(100) < percent;
  endfunction

  // the order in which a concatenation calls its functions is free
  function beat_t beat();
    bit [63:0] high;
    bit [63:0] low;
    high = next64();
    low = next64();
    return {high, low};
  endfunction

  function line_t line();
    line_t value;
    for (int k = 0; k < 8; k++)
      value[64*k +: 64] = next64();
    return value;
  endfunction
endclass
