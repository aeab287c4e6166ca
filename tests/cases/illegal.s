; Illegal instruction, with the error interrupt and the halt at its address

        MOVI    R1, #0x1111
        SETA    X.I0, #0x010
        ST16    R1, X[I0]+#1
        EVENT
        SWI
        OUT     R1

; Major opcode 15. Nothing from here on may execute.
        .half   0xbc00, 0x0000
        MOVI    R1, #0x2222
        ST16    R1, X[I0]
        OUT     R1
        HALT
