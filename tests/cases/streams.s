; Input and output streams with IN, INX, OUT, OUTR and WAIT levels

        .equ    BUFFER, 0x040

; Four words in, out in reverse order
        WAIT    #4
        IN      R0
        IN      R1
        IN      R2
        IN      R3
        OUT     R3
        OUT     R2
        OUT     R1
        OUT     R0

; WAIT at level 0 passes, a level above the depth waits for a full FIFO
        WAIT    #0
        WAIT    #63

; Twenty-eight low halfwords into X, read back as pairs. The input words are
; random, and INX keeps bits 15:0 only.
        SETA    X.I0, #BUFFER
        SETA    X.M0, #1
        LOOP    #28, stored
        INX     X[I0]+M
stored:
        SETA    X.I0, #BUFFER
        SETA    X.M0, #2
        LOOP    #14, echoed
        LD32    R4, X[I0]+M
        NOP
        OUT     R4
echoed:

; Pop and push in consecutive instructions
        IN      R5
        OUT     R5
        IN      R6
        OUT     R6
        IN      R7
        IN      R8
        OUT     R8
        OUT     R7

; Burst of 36 words, the last two rounded from an accumulator. The burst is
; longer than the output FIFO, so it stalls whenever sample_out_ready is low.
        MOVI    R9, #0
        LOOP    #34, burst
        OUT     R9
        ADDQ    R9, #3
burst:
        LDA     A0, R9
        SHA     A0, #12
        OUTR    A0, #4
        OUTR    A0, #13
        HALT
