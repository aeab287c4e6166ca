; Delayed branches on every condition, taken and not taken

        MOVI    R1, #0
        MOVI    R2, #5
        MOVI    R3, #-7
        MOVI    R4, #0
        MOVHI   R4, #0x8000             ; most negative
        MOVI    R8, #-1
        MOVHI   R8, #0x7fff             ; most positive
        MOVI    R10, #0
        MOVI    R11, #0
        MOVI    R12, #0
        MOVI    R13, #0

; Each taken case has an EVENT right before the branch (or before the
; instruction that writes its condition) and an EVENT as the first
; instruction at the target. With no stall, the target EVENT comes four
; cycles after the first one. When the condition register is written just
; before the branch, the first EVENT precedes that instruction and the
; distance is six, one of which is the interlock. R10 and R11 count first
; and second delay slots, R12 counts instructions that a taken branch must
; skip, and R13 counts branches not taken.

; Unconditional, 32-bit delay slots, target at an odd halfword
        EVENT
        BR      t_always
        ADDI    R10, R10, #1
        ADDI    R11, R11, #1
        ADDQ    R12, #1
        NOP
t_always:
        EVENT

; Equal
        EVENT
        BREQ    R1, t_eq
        ADDQ    R10, #1
        ADDQ    R11, #1
        ADDQ    R12, #1
t_eq:   EVENT
        BREQ    R2, bad
        ADDQ    R10, #1
        ADDQ    R11, #1
        ADDQ    R13, #1

; Not equal
        EVENT
        BRNE    R3, t_ne
        ADDQ    R10, #1
        ADDI    R11, R11, #1
        ADDQ    R12, #1
t_ne:   EVENT
        BRNE    R1, bad
        ADDQ    R10, #1
        ADDQ    R11, #1
        ADDQ    R13, #1

; Less than zero
        EVENT
        BRLT    R4, t_lt
        ADDQ    R10, #1
        ADDQ    R11, #1
        ADDQ    R12, #1
t_lt:   EVENT
        BRLT    R1, bad
        ADDQ    R10, #1
        ADDQ    R11, #1
        ADDQ    R13, #1
        BRLT    R8, bad
        ADDQ    R10, #1
        ADDQ    R11, #1
        ADDQ    R13, #1

; Greater or equal
        EVENT
        BRGE    R1, t_ge
        ADDQ    R10, #1
        ADDQ    R11, #1
        ADDQ    R12, #1
t_ge:   EVENT
        BRGE    R3, bad
        ADDQ    R10, #1
        ADDQ    R11, #1
        ADDQ    R13, #1

; Greater than zero
        EVENT
        BRGT    R8, t_gt
        ADDQ    R10, #1
        ADDQ    R11, #1
        ADDQ    R12, #1
        ADDQ    R12, #1
t_gt:   EVENT
        BRGT    R1, bad
        ADDQ    R10, #1
        ADDQ    R11, #1
        ADDQ    R13, #1

; Less or equal
        EVENT
        BRLE    R1, t_le
        ADDQ    R10, #1
        ADDQ    R11, #1
        ADDQ    R12, #1
t_le:   EVENT
        BRLE    R2, bad
        ADDQ    R10, #1
        ADDQ    R11, #1
        ADDQ    R13, #1
        BRLE    R4, t_le2
        ADDQ    R10, #1
        ADDQ    R11, #1
        ADDQ    R12, #1
t_le2:

; Condition written by the instruction just before the branch
        EVENT
        SUB     R7, R7
        BREQ    R7, t_dep
        ADDQ    R10, #1
        ADDQ    R11, #1
        ADDQ    R12, #1
        NOP
        NOP
t_dep:  EVENT

; Backward branch counting down, taken twice then not taken
        MOVI    R5, #0
        MOVI    R6, #3
again:  ADDQ    R6, #-1
        BRNE    R6, again
        ADDQ    R5, #1
        ADDQ    R10, #1

; Branch to the next instruction but two, target equals fall-through
        BR      t_next
        ADDQ    R10, #1
        ADDQ    R11, #1
t_next: ADDQ    R13, #1

; Results
        OUT     R10
        OUT     R11
        OUT     R12
        OUT     R13
        OUT     R5
        OUT     R6
        HALT

bad:    MOVI    R12, #0x0bad
        OUT     R12
        HALT
