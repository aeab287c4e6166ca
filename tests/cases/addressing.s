; Address units: linear, modulo and bit-reversed modify, pre and post modify

        .equ    TABLE, 0x040            ; X, linear test data
        .equ    RING, 0x080             ; X, modulo buffer of 8 halfwords
        .equ    SPREAD, 0x100           ; Y, bit-reversed buffer of 16 halfwords
        .equ    RESULTS, 0x200          ; Y, results

; Every loaded value goes to the result area through Y.I3
        SETA    Y.I3, #RESULTS
        SETA    Y.M3, #2

; Linear post-modify by M and by k, pre-modify, no modify, odd pairs
        SETA    X.I0, #TABLE
        SETA    X.M0, #3
        LD16    R0, X[I0]+M
        LD16    R1, X[I0]+M
        LD32    R2, X[I0]+#-2
        LD32    R3, X[I0+#5]
        LD32    R4, X[I0]
        ST32    R0, Y[I3]+M
        ST32    R1, Y[I3]+M
        ST32    R2, Y[I3]+M
        ST32    R3, Y[I3]+M
        ST32    R4, Y[I3]+M

; Linear wrap at the ends of memory, pair at 0x7ff and 0x000
        SETA    X.I1, #1
        LD32    R5, X[I1+#-2]
        LD16    R6, X[I1]+#2
        LD16    R7, X[I1]
        ST32    R5, Y[I3]+M
        ST32    R6, Y[I3]+M
        ST32    R7, Y[I3]+M

; Modulo, odd phase: the pair at the last halfword takes its upper half from B
        SETA    X.B2, #RING
        SETA    X.L2, #8
        SETA    X.MODE2, #1
        SETA    X.M2, #2
        SETA    X.I2, #RING+7
        LD32    R0, X[I2]+M
        LD32    R1, X[I2]+M
        ST32    R0, Y[I3]+M
        ST32    R1, Y[I3]+M

; Modulo, even phase: the post-modify wraps between pairs
        SETA    X.I2, #RING+6
        LD32    R2, X[I2]+M
        LD32    R3, X[I2]+M
        ST32    R2, Y[I3]+M
        ST32    R3, Y[I3]+M

; Modulo, negative steps, pre-modify across B, step of exactly L
        SETA    X.M2, #-2
        SETA    X.I2, #RING+1
        LD32    R4, X[I2]+M
        LD32    R5, X[I2+#-1]
        LD16    R6, X[I2]+#8
        LD32    R7, X[I2]+#-8
        ST32    R4, Y[I3]+M
        ST32    R5, Y[I3]+M
        ST32    R6, Y[I3]+M
        ST32    R7, Y[I3]+M

; Modulo stores across the wrap at both phases, then read back
        MOVI    R8, #0x5a5a
        MOVHI   R8, #0xa5a5
        SETA    X.M2, #2
        SETA    X.I2, #RING+7
        ST32    R8, X[I2]+M
        ADDQ    R8, #1
        SETA    X.I2, #RING+4
        ST32    R8, X[I2]+#3
        ST16    R8, X[I2]+#-1
        SETA    X.I2, #RING
        LD32    R0, X[I2]+M
        LD32    R1, X[I2]+M
        LD32    R2, X[I2]+M
        LD32    R3, X[I2]+M
        ST32    R0, Y[I3]+M
        ST32    R1, Y[I3]+M
        ST32    R2, Y[I3]+M
        ST32    R3, Y[I3]+M

; Parallel moves across the wrap, odd phase on X, even phase on Y
        SETA    Y.B1, #SPREAD
        SETA    Y.L1, #8
        SETA    Y.MODE1, #1
        SETA    Y.M1, #2
        SETA    Y.I1, #SPREAD+6
        SETA    X.I2, #RING+5
        DUAL    || LD32 R0, X[I2]+M || LD32 R1, Y[I1]+M
        DUAL    || LD32 R2, X[I2]+M || LD32 R3, Y[I1]+M
        DUAL    || LD16 R4, X[I2]+M || LD16 R5, Y[I1]+M
        ST32    R0, Y[I3]+M
        ST32    R1, Y[I3]+M
        ST32    R2, Y[I3]+M
        ST32    R3, Y[I3]+M
        ST32    R4, Y[I3]+M
        ST32    R5, Y[I3]+M

; Bit-reversed read of 16 points, written out in order
        SETA    Y.I2, #SPREAD
        SETA    Y.L2, #16
        SETA    Y.M2, #8
        SETA    Y.MODE2, #2
        LOOP    #16, reversed
        LD16    R0, Y[I2]+M
        NOP
        ST16    R0, Y[I3]+#1
reversed:

; Bit-reversed store, odd step, and a pointer with bits above the buffer
        SETA    X.I3, #0x300
        SETA    X.L3, #16
        SETA    X.M3, #8
        SETA    X.MODE3, #2
        MOVI    R1, #0x100
        LOOP    #16, scattered
        ST16    R1, X[I3]+M
        ADDQ    R1, #1
scattered:
        SETA    X.I3, #0x325
        SETA    X.L3, #8
        SETA    X.M3, #3
        LD16    R0, X[I3]+M
        LD16    R1, X[I3]+M
        LD16    R2, X[I3]+M
        LD16    R3, X[I3]+#-1
        ST32    R0, Y[I3]+M
        ST32    R1, Y[I3]+M
        ST32    R2, Y[I3]+M
        ST32    R3, Y[I3]+M
        HALT

        .x
        .org    0
        .half   0x7001, 0x7002
        .org    TABLE
        .half   0x1000, 0x1001, 0x1002, 0x1003, 0x1004, 0x1005, 0x1006, 0x1007
        .half   0x1008, 0x1009, 0x100a, 0x100b, 0x100c, 0x100d, 0x100e, 0x100f
        .org    RING
        .half   0x2000, 0x2001, 0x2002, 0x2003, 0x2004, 0x2005, 0x2006, 0x8007
        .half   0x0bad
        .org    0x320
        .half   0x0c00, 0x0c01, 0x0c02, 0x0c03, 0x0c04, 0x0c05, 0x0c06, 0x0c07
        .half   0x0c08, 0x0c09, 0x0c0a, 0x0c0b
        .org    0x7fe
        .half   0x7ffe, 0xffff

        .y
        .org    SPREAD
        .half   0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15
