# written by make_case.py
VERSION 5.8 ;
MACRO BUFx6f_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.540 BY 0.27 ;
END BUFx6f_ASAP7_75t_L
MACRO BUFx4f_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.432 BY 0.27 ;
END BUFx4f_ASAP7_75t_L
END LIBRARY
