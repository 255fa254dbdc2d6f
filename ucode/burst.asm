; four store-queue entries in four cycles, then twelve quiet cycles, eight times

        ldi r0 0
        ldi r1 8
frame:  addi r0 1
        store r10
        store imm 0xb1
        store imm 0xb2
        commit 0x60
        ldi timer 10
        wait timer
        djnz r1 frame
        stop
