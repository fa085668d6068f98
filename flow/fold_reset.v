// Sync-reset flops with an enable become enable flops whose enable also fires on reset.
// Run ahead of clockgate: the reset then sits inside the gate's enable, so a gated register still resets.

(* techmap_celltype = "$_SDFFE_PP0P_ $_SDFFE_PP0N_ $_SDFFE_PP1P_ $_SDFFE_PP1N_ $_SDFFE_PN0P_ $_SDFFE_PN0N_ $_SDFFE_PN1P_ $_SDFFE_PN1N_" *)
module fold_reset_priority (
  input C,
  input R,
  input E,
  input D,
  output Q
);
  parameter _TECHMAP_CELLTYPE_ = "";

  wire reset = _TECHMAP_CELLTYPE_[31:24] == "P" ? R : ~R;
  wire enable = _TECHMAP_CELLTYPE_[15:8] == "P" ? E : ~E;
  wire value = _TECHMAP_CELLTYPE_[23:16] == "1";

  \$_DFFE_PP_ _TECHMAP_REPLACE_ (
    .C(C),
    .E(enable | reset),
    .D(reset ? value : D),
    .Q(Q)
  );
endmodule

// Here the enable has priority, so reset already acts only in enabled cycles.
(* techmap_celltype = "$_SDFFCE_PP0P_ $_SDFFCE_PP0N_ $_SDFFCE_PP1P_ $_SDFFCE_PP1N_ $_SDFFCE_PN0P_ $_SDFFCE_PN0N_ $_SDFFCE_PN1P_ $_SDFFCE_PN1N_" *)
module fold_reset_enabled (
  input C,
  input R,
  input E,
  input D,
  output Q
);
  parameter _TECHMAP_CELLTYPE_ = "";

  wire reset = _TECHMAP_CELLTYPE_[31:24] == "P" ? R : ~R;
  wire enable = _TECHMAP_CELLTYPE_[15:8] == "P" ? E : ~E;
  wire value = _TECHMAP_CELLTYPE_[23:16] == "1";

  \$_DFFE_PP_ _TECHMAP_REPLACE_ (
    .C(C),
    .E(enable),
    .D(reset ? value : D),
    .Q(Q)
  );
endmodule
