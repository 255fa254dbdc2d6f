; expect: 5 store-queue entries within 16 cycles
loop:   store ts
        store rxlo
        commit 1
        ldi timer 8
        wait timer
        store imm 1
        commit 2
        ldi timer 20
        wait timer
        jmp loop
