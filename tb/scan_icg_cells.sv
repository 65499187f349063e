`timescale 1ns/1ps
// Clock-gate cells of the kit for netlist simulation; the Liberty reader leaves them out.

`define ICG_CELL(NAME) \
module NAME ( \
  output logic GCLK, \
  input  logic ENA, \
  input  logic SE, \
  input  logic CLK \
); \
  logic enable_latched; \
  always_latch \
    if (!CLK) \
      enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

`ICG_CELL(ICGx1_ASAP7_75t_R)
`ICG_CELL(ICGx2_ASAP7_75t_R)
`ICG_CELL(ICGx2p67DC_ASAP7_75t_R)
`ICG_CELL(ICGx3_ASAP7_75t_R)
`ICG_CELL(ICGx4_ASAP7_75t_R)
`ICG_CELL(ICGx4DC_ASAP7_75t_R)
`ICG_CELL(ICGx5_ASAP7_75t_R)
`ICG_CELL(ICGx5p33DC_ASAP7_75t_R)
`ICG_CELL(ICGx6p67DC_ASAP7_75t_R)
`ICG_CELL(ICGx8DC_ASAP7_75t_R)
`ICG_CELL(ICGx1_ASAP7_75t_L)
`ICG_CELL(ICGx2_ASAP7_75t_L)
`ICG_CELL(ICGx2p67DC_ASAP7_75t_L)
`ICG_CELL(ICGx3_ASAP7_75t_L)
`ICG_CELL(ICGx4_ASAP7_75t_L)
`ICG_CELL(ICGx4DC_ASAP7_75t_L)
`ICG_CELL(ICGx5_ASAP7_75t_L)
`ICG_CELL(ICGx5p33DC_ASAP7_75t_L)
`ICG_CELL(ICGx6p67DC_ASAP7_75t_L)
`ICG_CELL(ICGx8DC_ASAP7_75t_L)

`undef ICG_CELL
