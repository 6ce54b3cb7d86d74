// ============================================================================
// flop_map.v -- rising-edge flops onto ASAP7 DFFHQN
// ============================================================================

// DFFHQN gives QN = !D. The inversion is put on D, where ABC folds it into the
// logic that drives the flop, rather than on the output, where it would stay
// as an inverter wherever the register drives a module port.
module \$_DFF_P_ (
    input  D,
    input  C,
    output Q
);

    wire inverted;

    \$_NOT_ inverter (
        .A (D),
        .Y (inverted)
    );

    DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (
        .CLK (C),
        .D   (inverted),
        .QN  (Q)
    );

endmodule
