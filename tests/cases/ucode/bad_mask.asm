; expect: dispatch in the cycle after set mask
        set mask 0x00ff
        disp
        stop
