; expect: dispatch in the cycle after rxclr
        rxclr
        disp
        stop
