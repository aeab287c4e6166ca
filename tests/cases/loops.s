; Hardware loops: short bodies at both halfword phases, counts of 0 and 1,
; counts from a register, nesting, back-to-back loops and a branch inside a body

; One-halfword body at an even and at an odd address
        MOVI    R0, #0
        LOOP    #5, one_even
        ADDQ    R0, #1
one_even:
        LOOP    #6, one_odd
        ADDQ    R0, #16
one_odd:
        OUT     R0

; Counts of 1 and 0 both run the body once
        MOVI    R1, #0
        LOOP    #1, count_one
        ADDQ    R1, #1
count_one:
        LOOP    #0, count_zero
        ADDQ    R1, #2
count_zero:
        OUT     R1

; Count from a register, a single 32-bit instruction as the body
        MOVI    R2, #7
        MOVI    R3, #0
        NOP
        LOOP    R2, from_register
        ADDI    R3, R3, #3
from_register:
        OUT     R3

; Nested, EVENT in the inner body
        MOVI    R4, #0
        MOVI    R5, #0
        LOOP    #4, outer
        ADDQ    R5, #1
        LOOP    #3, inner
        EVENT
        ADDQ    R4, #1
inner:  ADDI    R5, R5, #16
outer:
        OUT     R4
        OUT     R5

; Nested with a one-halfword inner body and a register count
        MOVI    R6, #0
        MOVI    R7, #3
        LOOP    #3, outer_short
        LOOP    R7, inner_short
        ADDQ    R6, #1
inner_short:
        ADDQ    R7, #1
outer_short:
        OUT     R6
        OUT     R7

; A loop that starts at the end of another
        MOVI    R8, #0
        LOOP    #2, first
        ADDQ    R8, #1
first:  LOOP    #3, second
        ADDQ    R8, #4
second:
        OUT     R8

; Branch inside a body, taken on every other pass
        MOVI    R9, #0
        MOVI    R10, #0
        MOVI    R11, #0
        LOOP    #5, branching
        ANDI    R12, R9, #1
        NOP
        BREQ    R12, even
        ADDQ    R9, #1
        NOP
        ADDQ    R10, #1
even:   ADDQ    R11, #1
        NOP
branching:
        OUT     R9
        OUT     R10
        OUT     R11

; Long body with an odd end address
        MOVI    R13, #1
        LOOP    #10, doubling
        NOP
        ADD     R13, R13
doubling:
        OUT     R13
        HALT
