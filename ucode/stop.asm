; one good frame, then an open frame that a stop must discard

        store imm 1
        store imm 2
        commit 0x71
        ldi timer 12
        wait timer
        store imm 3
        store imm 4
        wait trig               ; ends on a trigger, or a ring stop comes first
        stop
