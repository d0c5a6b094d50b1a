VERSION 5.8 ;
DESIGN top ;
COMPONENTS 3 ;
    - u_unit.old_a\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_unit.old_b$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_unit.kept$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
