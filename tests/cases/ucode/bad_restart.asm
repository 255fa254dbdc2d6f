; expect: clock start 2 cycles after a stop
        line start 8
        line halt
        nop
        line start 8
        stop
