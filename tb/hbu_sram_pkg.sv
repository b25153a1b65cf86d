// ============================================================================
// hbu_sram_pkg.sv  Preload control for the SRAM model
// ============================================================================

package hbu_sram_pkg;
  logic [31:0] preload_value = '0;
  int unsigned preload_count = 0;
endpackage
