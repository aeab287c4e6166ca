; Loop counts that set every count bit of both loop stack entries, once at 1
; and once at 0: 1365 is 0x555 and 682 is 0x2aa. Each count runs as a single
; loop, as the inner loop of a pair and as the outer loop of a pair.

; Single loops, and 1024 against 1023 for the top bit
        LOOP    #1365, single_a
        ADDQ    R0, #1
single_a:
        LOOP    #682, single_b
        ADDQ    R1, #1
single_b:
        LOOP    #1024, single_c
        ADDQ    R2, #1
single_c:
        LOOP    #1023, single_d
        ADDQ    R2, #2
single_d:

; Long inner loops
        LOOP    #2, outer_a
        LOOP    #1365, inner_a
        ADDQ    R3, #1
inner_a:
        ADDQ    R4, #1
outer_a:
        LOOP    #2, outer_b
        LOOP    #682, inner_b
        ADDQ    R5, #1
inner_b:
        ADDQ    R6, #1
outer_b:

; Long outer loops around short inner ones
        LOOP    #1365, outer_c
        LOOP    #1, inner_c
        ADDQ    R7, #1
inner_c:
        ADDQ    R8, #1
outer_c:
        LOOP    #682, outer_d
        LOOP    #2, inner_d
        ADDQ    R9, #1
inner_d:
        ADDQ    R10, #1
outer_d:

; Counts from a register, the largest one included
        MOVI    R11, #2047
        MOVI    R12, #0
        NOP
        LOOP    R11, from_register
        ADDQ    R12, #1
from_register:

        OUT     R0
        OUT     R1
        OUT     R2
        OUT     R3
        OUT     R4
        OUT     R5
        OUT     R6
        OUT     R7
        OUT     R8
        OUT     R9
        OUT     R10
        OUT     R12
        HALT
