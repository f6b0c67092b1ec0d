// Behavioural model of fakeram7_64x256

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  localparam int WIDTH = 256;

  logic [WIDTH-1:0] memory [64];

  // Bit flips for the bench, off unless +ram_flip names this instance.
  // +ram_flip=PART[@BITS],... has one entry per RAM, found by a part of its
  // instance path. The RAM of entry K flips one bit of each word written
  // at an address equal to K modulo the number of entries, so a codeword
  // spread over these RAMs at one address gets exactly one flip. The bit
  // steps through bits 0 to BITS-1, every bit of the word by default.
  int unsigned      flip_entries;
  int               flip_entry;
  int unsigned      flip_bits;
  int unsigned      flip_count;
  logic             flip_now;
  logic [WIDTH-1:0] flip_mask;

  // Find a part of the instance path
  function automatic bit path_has(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Take this instance's entry from the list
  function automatic void flip_setup(string path);
    string list;
    string entry;
    string part;
    int    start;
    int    bits;
    int    at;
    flip_entries = 1;
    flip_entry = -1;
    flip_bits = WIDTH;
    flip_count = 0;
    if (!$value$plusargs("ram_flip=%s", list))
      return;
    flip_entries = 0;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i < list.len() && list[i] != ",")
        continue;
      entry = list.substr(start, i - 1);
      start = i + 1;
      part = entry;
      bits = WIDTH;
      at = -1;
      for (int j = 0; j < entry.len(); j++)
        if (entry[j] == "@")
          at = j;
      if (at >= 0) begin
        part = entry.substr(0, at - 1);
        bits = entry.substr(at + 1, entry.len() - 1).atoi();
      end
      if (bits < 1 || bits > WIDTH)
        $error("ram_flip: entry '%s' asks for %0d bits of a %0d-bit word", entry, bits, WIDTH);
      else if (part.len() > 0 && path_has(path, part) && flip_entry < 0) begin
        flip_entry = int'(flip_entries);
        flip_bits = bits;
      end
      flip_entries++;
    end
    if (flip_entry >= 0)
      $display("ram_flip: %s flips bits 0 to %0d of the words at addresses %0d modulo %0d", path,
               flip_bits - 1, flip_entry, flip_entries);
  endfunction

  initial
    flip_setup($sformatf("%m"));

  // Pick the bit to flip
  assign flip_now = flip_entry >= 0 && we_in && int'(addr_in) % flip_entries == flip_entry;
  assign flip_mask = flip_now ? WIDTH'(1) << (flip_count % flip_bits) : '0;

  // Read the old word, then write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in ^ flip_mask;
    end
  end

  // Count the flips
  always @(posedge clk)
    if (ce_in && flip_now)
      flip_count <= flip_count + 1;

  // Fail a run that did not reach every bit of the sweep
  final
    if (flip_entry >= 0 && flip_count < flip_bits)
      $error("ram_flip: %m flipped %0d words, fewer than its %0d bits", flip_count, flip_bits);

endmodule
