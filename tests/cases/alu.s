; Register ALU, accumulator operations, saturation and rounding, all results
; to the output stream

; Constants
        MOVI    R1, #-1
        MOVHI   R1, #0x7fff             ; R1 = 0x7fffffff
        MOVI    R2, #0
        MOVHI   R2, #0x8000             ; R2 = 0x80000000
        MOVI    R3, #0x1234
        MOVHI   R3, #0x5678             ; R3 = 0x56781234
        MOVI    R4, #-5
        MOVI    R5, #33                 ; shifts use bits 4:0 only
        MOVI    R6, #31

; Register operations
        MOV     R0, R3
        OUT     R0
        ADD     R0, R1                  ; wraps
        OUT     R0
        MOV     R0, R1
        ADDQ    R0, #1                  ; wraps to 0x80000000
        OUT     R0
        SUB     R0, R4
        OUT     R0
        MOV     R0, R3
        AND     R0, R4
        OUT     R0
        OR      R0, R2
        OUT     R0
        XOR     R0, R1
        OUT     R0
        MOV     R0, R3
        SHL     R0, R5
        OUT     R0
        SHR     R0, R6
        OUT     R0
        MOV     R0, R2
        SRA     R0, R5
        OUT     R0
        SRA     R0, R6
        OUT     R0
        MOV     R0, R2
        SHR     R0, R6
        OUT     R0

; Saturating add and subtract, negate
        MOV     R0, R1
        ADDS    R0, R1
        OUT     R0
        MOV     R0, R2
        ADDS    R0, R2
        OUT     R0
        MOV     R0, R2
        SUBS    R0, R1
        OUT     R0
        MOV     R0, R1
        SUBS    R0, R2
        OUT     R0
        MOV     R0, R3
        ADDS    R0, R4
        OUT     R0
        NEG     R0, R2
        OUT     R0
        NEG     R0, R4
        OUT     R0

; Immediates and shifts by constants
        ADDQ    R0, #-128
        OUT     R0
        ADDQ    R0, #127
        OUT     R0
        ADDI    R0, R3, #-32768
        OUT     R0
        ANDI    R0, R3, #0xff0f
        OUT     R0
        ORI     R0, R2, #0x8001
        OUT     R0
        XORI    R0, R1, #0xffff
        OUT     R0
        MOV     R0, R3
        SHLI    R0, #4
        OUT     R0
        SHRI    R0, #31
        OUT     R0
        MOV     R0, R2
        SRAI    R0, #31
        OUT     R0
        MOV     R0, R3
        SRAI    R0, #0
        OUT     R0
        RORI    R0, #8
        OUT     R0
        RORI    R0, #0
        OUT     R0
        RORI    R0, #31
        OUT     R0

; Accumulator moves and arithmetic
        LDA     A0, R1
        SHA     A0, #8                  ; 0x7f_ffff_ff00
        OUTR    A0, #8
        MOVA    A1, A0
        ADDA    A1, A0                  ; wraps at 40 bits
        OUTR    A1, #8
        OUTR    A1, #0
        SATA    A2, A0
        OUTR    A2, #0
        NEGA    A3, A0
        OUTR    A3, #0
        SATA    A3, A3
        OUTR    A3, #1
        SUBA    A3, A0
        OUTR    A3, #9
        LDA     A2, R4
        ADDRA   A2, R2
        OUTR    A2, #0
        OUTR    A2, #1
        ADDRA   A2, R1
        OUTR    A2, #0
        CLRA    A2
        ADDRA   A2, R3
        SHA     A2, #-32
        OUTR    A2, #0
        LDA     A2, R2
        SHA     A2, #31
        OUTR    A2, #31
        SHA     A2, #-31
        OUTR    A2, #0

; Rounding, half up at every shift
        MOVI    R7, #0x4000
        MOVHI   R7, #0
        LDA     A0, R7
        SHA     A0, #1                  ; 0x8000
        NEGA    A1, A0                  ; -0x8000
        RND     R8, A0, #16
        OUT     R8
        RND     R8, A1, #16
        OUT     R8
        RND     R8, A0, #15
        OUT     R8
        RND     R8, A1, #15
        OUT     R8
        RND     R8, A0, #17
        OUT     R8
        RND     R8, A1, #17
        OUT     R8
        RND     R8, A1, #0
        OUT     R8
        MOVI    R9, #3
        LDA     A2, R9
        RND     R8, A2, #1
        OUT     R8
        NEGA    A2, A2
        RND     R8, A2, #1
        OUT     R8
        RND     R8, A2, #31
        OUT     R8

; round_sat at the ends of the 40-bit range, saturating both ways
        MOVI    R10, #255
        LDA     A3, R1
        SHA     A3, #8
        ADDRA   A3, R10                 ; 0x7f_ffff_ffff
        OUTR    A3, #8
        OUTR    A3, #7
        OUTR    A3, #31
        NEGA    A3, A3
        OUTR    A3, #8
        OUTR    A3, #9
        OUTR    A3, #31
        LDA     A0, R2
        SHA     A0, #8                  ; -2^39
        OUTR    A0, #8
        OUTR    A0, #7
        OUTR    A0, #31

; Products at the corners of Q15
        MPY     A0, R2.H, R2.H          ; -1 x -1 = 2^31
        OUTR    A0, #0
        OUTR    A0, #1
        MAC     A0, R2.H, R2.H
        OUTR    A0, #16
        MPY     A1, R2.H, R1.H          ; -1 x (1 - 2^-15)
        OUTR    A1, #0
        MSU     A1, R2.H, R2.H
        OUTR    A1, #0
        MPY     A2, R1.L, R1.L          ; 0xffff x 0xffff, that is -2^-15 squared
        OUTR    A2, #0
        HALT
