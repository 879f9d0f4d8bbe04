// ============================================================================
// icg_model.v : behavioural ASAP7 clock gate for simulation
// ============================================================================

// The enable latch is transparent while CLK is low, so GCLK only passes
// whole high phases. The Liberty views carry no function for these cells.
`define ICG_MODEL(NAME) \
module NAME (input CLK, input ENA, input SE, output GCLK); \
  reg enable_latched; \
  always @* \
    if (!CLK) \
      enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

// ----------------------------------------------------------------------------
// Sizes and threshold flavors
// ----------------------------------------------------------------------------

`ICG_MODEL(ICGx1_ASAP7_75t_L)
`ICG_MODEL(ICGx1_ASAP7_75t_R)
`ICG_MODEL(ICGx1_ASAP7_75t_SL)
`ICG_MODEL(ICGx2_ASAP7_75t_L)
`ICG_MODEL(ICGx2_ASAP7_75t_R)
`ICG_MODEL(ICGx2_ASAP7_75t_SL)
`ICG_MODEL(ICGx2p67DC_ASAP7_75t_L)
`ICG_MODEL(ICGx2p67DC_ASAP7_75t_R)
`ICG_MODEL(ICGx2p67DC_ASAP7_75t_SL)
`ICG_MODEL(ICGx3_ASAP7_75t_L)
`ICG_MODEL(ICGx3_ASAP7_75t_R)
`ICG_MODEL(ICGx3_ASAP7_75t_SL)
`ICG_MODEL(ICGx4_ASAP7_75t_L)
`ICG_MODEL(ICGx4_ASAP7_75t_R)
`ICG_MODEL(ICGx4_ASAP7_75t_SL)
`ICG_MODEL(ICGx4DC_ASAP7_75t_L)
`ICG_MODEL(ICGx4DC_ASAP7_75t_R)
`ICG_MODEL(ICGx4DC_ASAP7_75t_SL)
`ICG_MODEL(ICGx5_ASAP7_75t_L)
`ICG_MODEL(ICGx5_ASAP7_75t_R)
`ICG_MODEL(ICGx5_ASAP7_75t_SL)
`ICG_MODEL(ICGx5p33DC_ASAP7_75t_L)
`ICG_MODEL(ICGx5p33DC_ASAP7_75t_R)
`ICG_MODEL(ICGx5p33DC_ASAP7_75t_SL)
`ICG_MODEL(ICGx6p67DC_ASAP7_75t_L)
`ICG_MODEL(ICGx6p67DC_ASAP7_75t_R)
`ICG_MODEL(ICGx6p67DC_ASAP7_75t_SL)
`ICG_MODEL(ICGx8DC_ASAP7_75t_L)
`ICG_MODEL(ICGx8DC_ASAP7_75t_R)
`ICG_MODEL(ICGx8DC_ASAP7_75t_SL)

`undef ICG_MODEL
