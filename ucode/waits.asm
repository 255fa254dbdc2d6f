; timer waits of 1 to 20 cycles, one frame each: start stamp, end stamp, R1:R0
; R0 counts the instructions after each wait, so a repeated one shows

        ldi r0 0
        ldi r1 0

        stamp
        store ts
        ldi timer 0
        wait timer
        addi r0 1
        stamp
        store ts
        store r10
        commit 1
        ldi timer 12
        wait timer

        stamp
        store ts
        ldi timer 1
        wait timer
        addi r0 1
        stamp
        store ts
        store r10
        commit 2
        ldi timer 12
        wait timer

        stamp
        store ts
        ldi timer 2
        wait timer
        addi r0 1
        stamp
        store ts
        store r10
        commit 3
        ldi timer 12
        wait timer

        stamp
        store ts
        ldi timer 3
        wait timer
        addi r0 1
        stamp
        store ts
        store r10
        commit 4
        ldi timer 12
        wait timer

        stamp
        store ts
        ldi timer 4
        wait timer
        addi r0 1
        stamp
        store ts
        store r10
        commit 5
        ldi timer 12
        wait timer

        stamp
        store ts
        ldi timer 5
        wait timer
        addi r0 1
        stamp
        store ts
        store r10
        commit 6
        ldi timer 12
        wait timer

        stamp
        store ts
        ldi timer 6
        wait timer
        addi r0 1
        stamp
        store ts
        store r10
        commit 7
        ldi timer 12
        wait timer

        stamp
        store ts
        ldi timer 7
        wait timer
        addi r0 1
        stamp
        store ts
        store r10
        commit 8
        ldi timer 12
        wait timer

        stamp
        store ts
        ldi timer 8
        wait timer
        addi r0 1
        stamp
        store ts
        store r10
        commit 9
        ldi timer 12
        wait timer

        stamp
        store ts
        ldi timer 9
        wait timer
        addi r0 1
        stamp
        store ts
        store r10
        commit 10
        ldi timer 12
        wait timer

        stamp
        store ts
        ldi timer 10
        wait timer
        addi r0 1
        stamp
        store ts
        store r10
        commit 11
        ldi timer 12
        wait timer

        stamp
        store ts
        ldi timer 11
        wait timer
        addi r0 1
        stamp
        store ts
        store r10
        commit 12
        ldi timer 12
        wait timer

        stamp
        store ts
        ldi timer 12
        wait timer
        addi r0 1
        stamp
        store ts
        store r10
        commit 13
        ldi timer 12
        wait timer

        stamp
        store ts
        ldi timer 13
        wait timer
        addi r0 1
        stamp
        store ts
        store r10
        commit 14
        ldi timer 12
        wait timer

        stamp
        store ts
        ldi timer 14
        wait timer
        addi r0 1
        stamp
        store ts
        store r10
        commit 15
        ldi timer 12
        wait timer

        stamp
        store ts
        ldi timer 15
        wait timer
        addi r0 1
        stamp
        store ts
        store r10
        commit 16
        ldi timer 12
        wait timer

        stamp
        store ts
        ldi timer 16
        wait timer
        addi r0 1
        stamp
        store ts
        store r10
        commit 17
        ldi timer 12
        wait timer

        stamp
        store ts
        ldi timer 17
        wait timer
        addi r0 1
        stamp
        store ts
        store r10
        commit 18
        ldi timer 12
        wait timer

        stamp
        store ts
        ldi timer 18
        wait timer
        addi r0 1
        stamp
        store ts
        store r10
        commit 19
        ldi timer 12
        wait timer

        stamp
        store ts
        ldi timer 19
        wait timer
        addi r0 1
        stamp
        store ts
        store r10
        commit 20
        ldi timer 12
        wait timer

        stop
