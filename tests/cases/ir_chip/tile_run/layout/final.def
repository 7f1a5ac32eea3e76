VERSION 5.8 ;
DESIGN mlse_tile ;
END DESIGN
