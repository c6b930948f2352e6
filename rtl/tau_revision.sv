// ============================================================================
// tau_revision.sv
// ID revision field, one tie cell a bit
// ============================================================================

// Each bit of the revision comes from a tie cell of its own: a tie-high cell
// where VALUE has a 1 and a tie-low cell where it has a 0. Synthesis and the
// layout's repairs keep these cells and their nets, so a later fix in the
// metal and via layers alone can change the revision by joining a bit's net
// to another bit's tie-high or tie-low cell.
module tau_revision #(
  parameter logic [7:0] VALUE = tau_pkg::ID_REVISION
) (
  output logic [7:0] revision
);

  for (genvar b = 0; b < 8; b++) begin : g_bit
    if (VALUE[b]) begin : g_high
      TIEHIx1_ASAP7_75t_R u_tie (
        .H (revision[b])
      );
    end else begin : g_low
      TIELOx1_ASAP7_75t_R u_tie (
        .L (revision[b])
      );
    end
  end

endmodule
