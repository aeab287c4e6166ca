; 64-tap FIR on blocks of eight samples, two outputs per loop body

        .equ    BLOCK, 8
        .equ    TAPS, 64
        .equ    DELAY, 0x100            ; X halfword address of the delay line
        .equ    COEFFS, 0x100           ; Y halfword address of the coefficients

; Delay line and coefficients as modulo buffers
        SETA    X.B0, #DELAY
        SETA    X.L0, #TAPS
        SETA    X.I0, #DELAY
        SETA    X.M0, #2
        SETA    X.MODE0, #1
        SETA    Y.B0, #COEFFS
        SETA    Y.L0, #TAPS
        SETA    Y.I0, #COEFFS
        SETA    Y.M0, #2
        SETA    Y.MODE0, #1

; First output of the block on A0/A1. The program never halts. After the
; last block it stays in this WAIT with the input FIFO empty, which is the
; idle state of the workload, and the testbench stops it with a host halt.
block:  WAIT    #BLOCK
        INX     X[I0+#-1]
        DUAL    || LD32 R0, X[I0]+M || LD32 R1, Y[I0]+M
        DUAL    || LD32 R2, X[I0]+M || LD32 R3, Y[I0]+M
        DUAL    MPY A0, MPY A1, R0, R1 || LD32 R0, X[I0]+M || LD32 R1, Y[I0]+M
        DUAL    MAC A0, MAC A1, R2, R3 || LD32 R2, X[I0]+M || LD32 R3, Y[I0]+M
        .rept   14
        DUAL    MAC A0, MAC A1, R0, R1 || LD32 R0, X[I0]+M || LD32 R1, Y[I0]+M
        DUAL    MAC A0, MAC A1, R2, R3 || LD32 R2, X[I0]+M || LD32 R3, Y[I0]+M
        .endr

; The last two MACs load the first pairs of the next output, so the new
; sample must be in the delay line before them.
        INX     X[I0+#-1]
        DUAL    MAC A0, MAC A1, R0, R1 || LD32 R0, X[I0]+M || LD32 R1, Y[I0]+M
        DUAL    MAC A0, MAC A1, R2, R3 || LD32 R2, X[I0]+M || LD32 R3, Y[I0]+M

; Steady state, one output on A2/A3 and one on A0/A1 per pass
        LOOP    #(BLOCK / 2 - 1), pair_end
        DUAL    MPY A2, MPY A3, R0, R1 || LD32 R0, X[I0]+M || LD32 R1, Y[I0]+M
        ADDA    A0, A1
        DUAL    MAC A2, MAC A3, R2, R3 || LD32 R2, X[I0]+M || LD32 R3, Y[I0]+M
        OUTR    A0, #16
        .rept   14
        DUAL    MAC A2, MAC A3, R0, R1 || LD32 R0, X[I0]+M || LD32 R1, Y[I0]+M
        DUAL    MAC A2, MAC A3, R2, R3 || LD32 R2, X[I0]+M || LD32 R3, Y[I0]+M
        .endr
        INX     X[I0+#-1]
        DUAL    MAC A2, MAC A3, R0, R1 || LD32 R0, X[I0]+M || LD32 R1, Y[I0]+M
        DUAL    MAC A2, MAC A3, R2, R3 || LD32 R2, X[I0]+M || LD32 R3, Y[I0]+M

        DUAL    MPY A0, MPY A1, R0, R1 || LD32 R0, X[I0]+M || LD32 R1, Y[I0]+M
        ADDA    A2, A3
        DUAL    MAC A0, MAC A1, R2, R3 || LD32 R2, X[I0]+M || LD32 R3, Y[I0]+M
        OUTR    A2, #16
        .rept   14
        DUAL    MAC A0, MAC A1, R0, R1 || LD32 R0, X[I0]+M || LD32 R1, Y[I0]+M
        DUAL    MAC A0, MAC A1, R2, R3 || LD32 R2, X[I0]+M || LD32 R3, Y[I0]+M
        .endr
        INX     X[I0+#-1]
        DUAL    MAC A0, MAC A1, R0, R1 || LD32 R0, X[I0]+M || LD32 R1, Y[I0]+M
        DUAL    MAC A0, MAC A1, R2, R3 || LD32 R2, X[I0]+M || LD32 R3, Y[I0]+M
pair_end:

; Last output of the block, no further samples to load
        DUAL    MPY A2, MPY A3, R0, R1 || LD32 R0, X[I0]+M || LD32 R1, Y[I0]+M
        ADDA    A0, A1
        DUAL    MAC A2, MAC A3, R2, R3 || LD32 R2, X[I0]+M || LD32 R3, Y[I0]+M
        OUTR    A0, #16
        .rept   14
        DUAL    MAC A2, MAC A3, R0, R1 || LD32 R0, X[I0]+M || LD32 R1, Y[I0]+M
        DUAL    MAC A2, MAC A3, R2, R3 || LD32 R2, X[I0]+M || LD32 R3, Y[I0]+M
        .endr
        DUAL    MAC A2, MAC A3, R0, R1
        DUAL    MAC A2, MAC A3, R2, R3

; The OUTR in the second delay slot waits one cycle for the ADDA, which is
; as early as the last MAC allows.
        BR      block
        ADDA    A2, A3
        OUTR    A2, #16

; Windowed-sinc low-pass, cutoff 0.2 fs, gain 0.9
        .y
        .org    COEFFS
        .half   23, 15, -17, -31, 0, 46, 35, -42
        .half   -83, 0, 120, 89, -105, -200, 0, 273
        .half   196, -227, -424, 0, 565, 404, -469, -886
        .half   0, 1244, 935, -1169, -2477, 0, 5915, 11017
        .half   11017, 5915, 0, -2477, -1169, 935, 1244, 0
        .half   -886, -469, 404, 565, 0, -424, -227, 196
        .half   273, 0, -200, -105, 89, 120, 0, -83
        .half   -42, 35, 46, 0, -31, -17, 15, 23
