; Dependent MAC chains into one accumulator, each run bracketed by EVENTs

        MOVI    R1, #0x7fff
        MOVHI   R1, #0x8000             ; R1.L = 0x7fff, R1.H = -1.0
        MOVI    R2, #-32768
        MOVHI   R2, #0x8000             ; R2.L = R2.H = -1.0
        MOVI    R3, #0x1234
        MOVHI   R3, #0xedcc
        MOVI    R4, #-3
        MOVHI   R4, #0x4000

; Sixteen single MACs into A0. The second EVENT of each run issues one cycle
; after its last MAC when no MAC stalls, so the EVENT distance is the number of
; MACs plus one.
        EVENT
        MPY     A0, R1.L, R3.L
        MAC     A0, R1.H, R3.H
        MSU     A0, R2.L, R2.H
        MAC     A0, R3.L, R4.H
        MAC     A0, R2.H, R2.L
        MAC     A0, R4.L, R3.H
        MSU     A0, R1.L, R1.L
        MAC     A0, R2.L, R2.L
        MAC     A0, R3.H, R4.L
        MAC     A0, R2.H, R2.H
        MSU     A0, R4.H, R4.H
        MAC     A0, R1.H, R2.L
        MAC     A0, R2.L, R2.L
        MAC     A0, R3.L, R3.L
        MSU     A0, R1.H, R4.L
        MAC     A0, R2.H, R2.H
        EVENT

; Twelve dual MACs into A1 and A2
        EVENT
        DUAL    MPY A1, MPY A2, R1, R3
        DUAL    MAC A1, MAC A2, R2, R2
        DUAL    MAC A1, MSU A2, R3, R4
        DUAL    MAC A1, MAC A2, R2, R2
        DUAL    MSU A1, MAC A2, R4, R1
        DUAL    MAC A1, MAC A2, R2, R2
        DUAL    MAC A1, MAC A2, R1, R1
        DUAL    MAC A1, MAC A2, R2, R2
        DUAL    MAC A1, MSU A2, R4, R3
        DUAL    MAC A1, MAC A2, R2, R2
        DUAL    MSU A1, MAC A2, R3, R3
        DUAL    MAC A1, MAC A2, R2, R2
        EVENT

; Chain that alternates lanes and accumulators, dependent on A3 each cycle
        EVENT
        DUAL    MPY A3, -, R2, R2
        DUAL    -, MAC A3, R2, R2
        DUAL    MAC A3, MAC A0, R2, R1
        DUAL    MAC A1, MAC A3, R3, R4
        DUAL    MAC A3, -, R2, R2
        DUAL    -, MSU A3, R1, R2
        EVENT

; Results, full accumulators and rounded
        NOP
        OUTR    A0, #0
        OUTR    A0, #8
        OUTR    A1, #0
        OUTR    A1, #16
        OUTR    A2, #0
        OUTR    A2, #16
        OUTR    A3, #0
        OUTR    A3, #31
        SHA     A3, #-8
        OUTR    A3, #0
        HALT
