; frames of seven words into a region that is not drained, until it overflows
; after the trigger, the next commit discards and the one after is good

        ldi r0 0
        ldi r1 20
fill:  addi r0 1
        store r10
        store imm 1
        store imm 2
        ldi timer 12
        wait timer
        store imm 3
        store imm 4
        store imm 5
        ldi timer 12
        wait timer
        store imm 6
        commit 0x70
        ldi timer 12
        wait timer
        djnz r1 fill

        wait trig
        ldi r1 2
after:  addi r0 1
        store r10
        store imm 1
        store imm 2
        ldi timer 12
        wait timer
        store imm 3
        store imm 4
        store imm 5
        ldi timer 12
        wait timer
        store imm 6
        commit 0x70
        ldi timer 12
        wait timer
        djnz r1 after
        stop
