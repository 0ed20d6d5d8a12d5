module tbims_recip_table (
  input  logic [8:0]  index,
  output logic [23:0] value
);

  localparam int ENTRIES = 512;

  typedef logic [ENTRIES-1:0][23:0] entries_t;

  // R[i] = 2^23 / (1 - i / 1024), rounded to nearest
  function automatic entries_t build_table();
    entries_t entries;
    for (int i = 0; i < ENTRIES; i++) begin
      longint unsigned remaining;
      remaining = 64'd1024 - longint'(i);
      entries[i] = 24'(((64'd1 << 34) + remaining) / (2 * remaining));
    end
    return entries;
  endfunction

  localparam entries_t RECIPROCAL = build_table();

  assign value = RECIPROCAL[index];

endmodule
