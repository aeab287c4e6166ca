; Dual MACs whose sums carry across long runs of ones in both lanes. The seeds
; and operands come from the input stream, which model/gen_vectors.py picks so
; that each sum crosses zero or the 40-bit wrap. Each accumulator is read out
; whole, as bits 39:8 rounded and then bits 15:0 moved to the top.

        .equ    ROUNDS, 12

; MAC across zero, lane 0 into A0 and lane 1 into A1
        LOOP    #ROUNDS, add_across
        IN      R1
        IN      R2
        IN      R3
        IN      R4
        LDA     A0, R1
        LDA     A1, R2
        DUAL    MAC A0, MAC A1, R3, R4
        OUTR    A0, #8
        OUTR    A1, #8
        SHA     A0, #24
        SHA     A1, #24
        OUTR    A0, #24
        OUTR    A1, #24
add_across:

; MSU across zero, lane 0 into A2 and lane 1 into A3
        LOOP    #ROUNDS, subtract_across
        IN      R1
        IN      R2
        IN      R3
        IN      R4
        LDA     A2, R1
        LDA     A3, R2
        DUAL    MSU A2, MSU A3, R3, R4
        OUTR    A2, #8
        OUTR    A3, #8
        SHA     A2, #24
        SHA     A3, #24
        OUTR    A2, #24
        OUTR    A3, #24
subtract_across:

; Seeds shifted up by 8 so that the sums cross the 40-bit wrap
        LOOP    #ROUNDS, wrap_across
        IN      R1
        IN      R2
        IN      R3
        IN      R4
        LDA     A3, R1
        LDA     A0, R2
        SHA     A3, #8
        SHA     A0, #8
        DUAL    MAC A3, MSU A0, R3, R4
        OUTR    A3, #8
        OUTR    A0, #8
        SHA     A3, #24
        SHA     A0, #24
        OUTR    A3, #24
        OUTR    A0, #24
wrap_across:

; Chains of four mixed MACs and MSUs from seeds near zero
        LOOP    #ROUNDS, chained
        IN      R1
        IN      R2
        IN      R3
        IN      R4
        LDA     A1, R1
        LDA     A2, R2
        DUAL    MAC A1, MSU A2, R3, R4
        DUAL    MSU A1, MAC A2, R4, R3
        DUAL    MAC A1, MAC A2, R3, R3
        DUAL    MSU A1, MSU A2, R4, R4
        OUTR    A1, #8
        OUTR    A2, #8
        SHA     A1, #24
        SHA     A2, #24
        OUTR    A1, #24
        OUTR    A2, #24
chained:
        HALT
