// ============================================================================
// flop_map.v -- rising-edge flops onto ASAP7 DFFHQN
// ============================================================================

// DFFHQN gives QN = !D. The flop takes the register's next value on D and
// an inverter after QN gives the register's value, so that the flop holds
// the register's own value as D sees it; ABC folds the inverter into the
// logic that the register drives. With the inversion on D instead, the
// flops held the complement of their registers, and sign-off's comparison
// with the RTL (check rtl) found every output and register different in its
// random runs (runs 36 to 40).
module \$_DFF_P_ (
    input  D,
    input  C,
    output Q
);

    wire inverted;

    DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (
        .CLK (C),
        .D   (D),
        .QN  (inverted)
    );

    \$_NOT_ inverter (
        .A (inverted),
        .Y (Q)
    );

endmodule
