; expect: pos 15 cycles after a commit that sends POS
loop:   pos 25
        store poslo
        commit 1 pos
        ldi timer 12
        wait timer
        pos 25
        jmp loop
