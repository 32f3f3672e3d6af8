// Clock roots of the four scan stagger groups.
// Each group root is a mux that passes core_clk while scan_en is low and a
// delayed scan_clk while it is high. Group g takes its scan_clk after g delay
// steps, so in shift its edge comes g steps after that of group 0. In func all
// four roots pass core_clk through one cell each and are balanced as one tree.

module iocu_clock_root (
  input  logic       core_clk,
  input  logic       scan_clk,
  input  logic       scan_en,
  output logic [3:0] group_clock
);

  // Every cell here is a PDK cell instantiated by name and kept whole, because
  // synthesis would otherwise remove the delay line as redundant buffers and
  // turn the muxes into logic that gives the generated clocks no fixed pin.
  // One step is eighteen hold buffers. The stagger is judged with the early
  // and late derates on the whole line, so the gap between groups 2 and 3 is
  // one early step less the spread that two steps build up, and each buffer
  // adds only about 24 ps to it at FF. Sixteen left 317 ps on an extracted
  // layout of run r08 and eighteen gave 365 to 377 ps, for a margin of 60 ps
  // or more over the 300 ps that the stagger needs.
  localparam int STEP_CELLS = 18;

  // scan_clk delay line, tapped every step
  logic [3*STEP_CELLS:0] delay_line;

  assign delay_line[0] = scan_clk;

  for (genvar stage = 0; stage < 3 * STEP_CELLS; stage++) begin : g_delay
    HB4xp67_ASAP7_75t_R u_delay (
      .A (delay_line[stage]),
      .Y (delay_line[stage + 1])
    );
  end

  // group roots; the library has no mux cell, so each root is an AO22 selected
  // by scan_en and its complement
  logic scan_en_n;

  INVx2_ASAP7_75t_R u_scan_en_inverter (
    .A (scan_en),
    .Y (scan_en_n)
  );

  AO22x2_ASAP7_75t_R u_group0_root (
    .A1 (core_clk),
    .A2 (scan_en_n),
    .B1 (delay_line[0]),
    .B2 (scan_en),
    .Y  (group_clock[0])
  );

  AO22x2_ASAP7_75t_R u_group1_root (
    .A1 (core_clk),
    .A2 (scan_en_n),
    .B1 (delay_line[STEP_CELLS]),
    .B2 (scan_en),
    .Y  (group_clock[1])
  );

  AO22x2_ASAP7_75t_R u_group2_root (
    .A1 (core_clk),
    .A2 (scan_en_n),
    .B1 (delay_line[2 * STEP_CELLS]),
    .B2 (scan_en),
    .Y  (group_clock[2])
  );

  AO22x2_ASAP7_75t_R u_group3_root (
    .A1 (core_clk),
    .A2 (scan_en_n),
    .B1 (delay_line[3 * STEP_CELLS]),
    .B2 (scan_en),
    .Y  (group_clock[3])
  );

endmodule
