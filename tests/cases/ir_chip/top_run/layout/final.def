VERSION 5.8 ;
DESIGN mlse_top ;
END DESIGN
