; Filterbank on a 16-point fixed-point Hartley transform, four blocks of 16
; samples

        .equ    BLOCKS, 4
        .equ    BUF0, 0x100             ; X, input and bins
        .equ    BUF1, 0x120             ; X, odd stages
        .equ    STAGES, 0x000           ; Y, per stage: step, k count, groups
        .equ    KTABLE, 0x010           ; Y, per k: a, b, c, out, cos/2, sin/2

        MOVI    R9, #0x4000             ; 0.5 for the direct term
        MOVI    R14, #BLOCKS
        SETA    X.L3, #16
        SETA    Y.M0, #1
        SETA    Y.M1, #1

; Input in bit-reversed order
block:  WAIT    #16
        SETA    X.I3, #BUF0
        SETA    X.M3, #8
        SETA    X.MODE3, #2
        LOOP    #16, loaded
        INX     X[I3]+M
loaded:
        SETA    X.MODE3, #0
        SETA    Y.I0, #STAGES
        SETA    Y.I1, #KTABLE
        MOVI    R10, #4

; Radix-2 decimation-in-time stages. For each k of a stage with half size M,
;
;   H[k] = (Ha[k mod M] + cos(pi k/M) Hb[k mod M] + sin(pi k/M) Hb[-k mod M]) / 2
;
; where Ha and Hb are the transforms of the two halves of a group. Each output
; is one Q31 sum of three products, rounded once (half up) to Q15, so every
; stage scales by 1/2 and the bins leave as H/16. The stage gain is at most
; (1 + sqrt(2))/2, and an input below 0.7 in magnitude stays below 1 at every
; stage. The loops run over k outside and the groups inside.
stage:  LD16    R11, Y[I0]+M
        LD16    R12, Y[I0]+M
        LD16    R13, Y[I0]+M
        SETA    X.M0, R11
        SETA    X.M1, R11
        SETA    X.M2, R11
        SETA    X.M3, R11
        ADDQ    R10, #-1
        LOOP    R12, k_done
        LD16    R4, Y[I1]+M
        LD16    R5, Y[I1]+M
        LD16    R6, Y[I1]+M
        LD16    R7, Y[I1]+M
        LD32    R8, Y[I1]+#2
        SETA    X.I0, R4
        SETA    X.I1, R5
        SETA    X.I2, R6
        SETA    X.I3, R7
        LOOP    R13, group_done
        LD16    R0, X[I0]+M
        LD16    R1, X[I1]+M
        LD16    R2, X[I2]+M
        MPY     A0, R0.L, R9.L
        MAC     A0, R1.L, R8.L
        MAC     A0, R2.L, R8.H
        NOP
        RND     R3, A0, #16
        NOP
        ST16    R3, X[I3]+M
group_done:
        NOP
k_done:
        BRNE    R10, stage
        NOP
        NOP

; Bins 0 to 15 to the output stream
        SETA    X.I0, #BUF0
        SETA    X.M0, #1
        LOOP    #16, sent
        LD16    R0, X[I0]+M
        NOP
        OUT     R0
sent:
        ADDQ    R14, #-1
        NOP
        BRNE    R14, block
        NOP
        NOP
        HALT

        .y
        .org    STAGES
        .half   2, 2, 8
        .half   4, 4, 4
        .half   8, 8, 2
        .half   16, 16, 1

        .org    KTABLE
; M = 1, BUF0 to BUF1
        .half   BUF0, BUF0+1, BUF0+1, BUF1, q15(0.5), 0
        .half   BUF0, BUF0+1, BUF0+1, BUF1+1, q15(-0.5), 0
; M = 2, BUF1 to BUF0
        .half   BUF1, BUF1+2, BUF1+2, BUF0, q15(0.5), 0
        .half   BUF1+1, BUF1+3, BUF1+3, BUF0+1, q15(cos(pi*1/2)/2), q15(sin(pi*1/2)/2)
        .half   BUF1, BUF1+2, BUF1+2, BUF0+2, q15(-0.5), 0
        .half   BUF1+1, BUF1+3, BUF1+3, BUF0+3, q15(cos(pi*3/2)/2), q15(sin(pi*3/2)/2)
; M = 4, BUF0 to BUF1
        .half   BUF0, BUF0+4, BUF0+4, BUF1, q15(0.5), 0
        .half   BUF0+1, BUF0+5, BUF0+7, BUF1+1, q15(cos(pi*1/4)/2), q15(sin(pi*1/4)/2)
        .half   BUF0+2, BUF0+6, BUF0+6, BUF1+2, q15(cos(pi*2/4)/2), q15(sin(pi*2/4)/2)
        .half   BUF0+3, BUF0+7, BUF0+5, BUF1+3, q15(cos(pi*3/4)/2), q15(sin(pi*3/4)/2)
        .half   BUF0, BUF0+4, BUF0+4, BUF1+4, q15(-0.5), 0
        .half   BUF0+1, BUF0+5, BUF0+7, BUF1+5, q15(cos(pi*5/4)/2), q15(sin(pi*5/4)/2)
        .half   BUF0+2, BUF0+6, BUF0+6, BUF1+6, q15(cos(pi*6/4)/2), q15(sin(pi*6/4)/2)
        .half   BUF0+3, BUF0+7, BUF0+5, BUF1+7, q15(cos(pi*7/4)/2), q15(sin(pi*7/4)/2)
; M = 8, BUF1 to BUF0
        .half   BUF1, BUF1+8, BUF1+8, BUF0, q15(0.5), 0
        .half   BUF1+1, BUF1+9, BUF1+15, BUF0+1, q15(cos(pi*1/8)/2), q15(sin(pi*1/8)/2)
        .half   BUF1+2, BUF1+10, BUF1+14, BUF0+2, q15(cos(pi*2/8)/2), q15(sin(pi*2/8)/2)
        .half   BUF1+3, BUF1+11, BUF1+13, BUF0+3, q15(cos(pi*3/8)/2), q15(sin(pi*3/8)/2)
        .half   BUF1+4, BUF1+12, BUF1+12, BUF0+4, q15(cos(pi*4/8)/2), q15(sin(pi*4/8)/2)
        .half   BUF1+5, BUF1+13, BUF1+11, BUF0+5, q15(cos(pi*5/8)/2), q15(sin(pi*5/8)/2)
        .half   BUF1+6, BUF1+14, BUF1+10, BUF0+6, q15(cos(pi*6/8)/2), q15(sin(pi*6/8)/2)
        .half   BUF1+7, BUF1+15, BUF1+9, BUF0+7, q15(cos(pi*7/8)/2), q15(sin(pi*7/8)/2)
        .half   BUF1, BUF1+8, BUF1+8, BUF0+8, q15(-0.5), 0
        .half   BUF1+1, BUF1+9, BUF1+15, BUF0+9, q15(cos(pi*9/8)/2), q15(sin(pi*9/8)/2)
        .half   BUF1+2, BUF1+10, BUF1+14, BUF0+10, q15(cos(pi*10/8)/2), q15(sin(pi*10/8)/2)
        .half   BUF1+3, BUF1+11, BUF1+13, BUF0+11, q15(cos(pi*11/8)/2), q15(sin(pi*11/8)/2)
        .half   BUF1+4, BUF1+12, BUF1+12, BUF0+12, q15(cos(pi*12/8)/2), q15(sin(pi*12/8)/2)
        .half   BUF1+5, BUF1+13, BUF1+11, BUF0+13, q15(cos(pi*13/8)/2), q15(sin(pi*13/8)/2)
        .half   BUF1+6, BUF1+14, BUF1+10, BUF0+14, q15(cos(pi*14/8)/2), q15(sin(pi*14/8)/2)
        .half   BUF1+7, BUF1+15, BUF1+9, BUF0+15, q15(cos(pi*15/8)/2), q15(sin(pi*15/8)/2)
