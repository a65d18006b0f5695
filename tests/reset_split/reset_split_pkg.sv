package reset_split_pkg;

  int  seed = 1;
  int  round = 0;
  real scale = 0.0;
  int  spread_ps = 300;

  function automatic bit [31:0] path_hash(input string path);
    bit [31:0] hash = 32'h811c_9dc5;
    for (int i = 0; i < path.len(); i++)
      hash = (hash ^ path[i]) * 32'h0100_0193;
    return hash;
  endfunction

  function automatic real delay_ns(input bit [31:0] path, input int index);
    bit [31:0] hash;
    if (scale == 0.0)
      return 0.0;
    hash = path ^ seed * 32'h9e37_79b9 ^ index * 32'h85eb_ca6b ^ round * 32'hc2b2_ae35;
    hash = hash ^ (hash >> 16);
    hash = hash * 32'h7feb_352d;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h846c_a68b;
    hash = hash ^ (hash >> 16);
    return scale * (1 + hash % spread_ps) / 1000.0;
  endfunction

endpackage
